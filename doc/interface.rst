Hessle-MRE interface specification
==================================

Hessle-MRE replicates packets for one 400GbE egress port. The packet buffer
announces each stored packet with a notification that names its multicast
group. The engine queues the packet on the group's session queue, and a
replication server later links every packet queued since its last visit to
each interface of the group's fan-out row, one interface per cycle, as one
batch. The egress scheduler asks for one interface per cycle and gets the
next packet of that interface back. When the last copy of a packet has been
handed out, its buffer pointer goes back to the packet buffer. This is the
batch multicast of "On Large Fan-Out Multicasting", sections III and IV.

Everything here is seen at the ports and registers. The plan
(``doc/plan.rst``) describes how the engine is built.

Ports
-----

All ports except the AXI4-Lite slave are synchronous to ``clk``. The AXI4-Lite
ports are synchronous to ``clk_axi`` (see `Clocks and resets`_). Every
valid/ready pair follows the usual rule: a transfer takes place on a rising
edge where both are high, valid must not wait for ready, and the payload is
held while valid is high and ready low.

Packet buffer (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===  =====  ==================================================
port                          dir  width  meaning
============================  ===  =====  ==================================================
``pb_ntf_valid``              in   1      notification valid
``pb_ntf_ready``              out  1      notification accepted when both are high
``pb_ntf_ptr``                in   24     buffer pointer
``pb_ntf_len``                in   14     packet length in bytes
``pb_ntf_group``              in   10     multicast group
``pb_rel_valid``              out  1      buffer release valid
``pb_rel_ready``              in   1      release accepted when both are high
``pb_rel_ptr``                out  24     buffer pointer to release
============================  ===  =====  ==================================================

Egress scheduler (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===  =====  ==================================================
port                          dir  width  meaning
============================  ===  =====  ==================================================
``eg_req_valid``              in   1      transmit request valid
``eg_req_ready``              out  1      request accepted when both are high
``eg_req_interface``          in   8      interface to send from
``eg_rsp_valid``              out  1      response valid, one cycle, always accepted
``eg_rsp_interface``          out  8      interface of the request
``eg_rsp_ptr``                out  24     buffer pointer of the packet
``eg_rsp_len``                out  14     length of the packet
``eg_rsp_last``               out  1      the interface queue is empty after this packet
``eg_rsp_empty``              out  1      the interface had no packet; pointer and length are 0
``eg_act_valid``              out  1      an interface queue went from empty to non-empty
``eg_act_interface``          out  8      that interface
``eg_reset``                  out  1      high from a core reset until initialization ends
============================  ===  =====  ==================================================

Configuration (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with a 16-bit address and 32-bit data: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. The protection signals are not
implemented.

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===  =====  ==================================================
port                          dir  width  meaning
============================  ===  =====  ==================================================
``clk``                       in   1      core clock, 900 MHz
``clk_axi_en``                in   1      phase of the 450 MHz AXI clock, from the chip's clock controller
``rst_n``                     in   1      core reset, asynchronous, active low
``rst_axi_n``                 in   1      AXI reset, asynchronous, active low
``scan_en``                   in   1      scan shift enable; 0 in functional operation
``scan_in``                   in   8      scan chain inputs
``scan_out``                  out  8      scan chain outputs
============================  ===  =====  ==================================================

Clocks and resets
-----------------

``clk_axi`` is made inside the block by a clock gate on ``clk`` whose enable
is ``clk_axi_en``. The clock controller drives ``clk_axi_en`` high in every
second ``clk`` cycle, and the gate then passes the next ``clk`` pulse, so
``clk_axi`` rises on every second rising edge of ``clk``. The AXI master
receives the same gated clock, so both ends agree on which core edges are AXI
edges. There are no asynchronous clock crossings in the block.

``rst_n`` and ``rst_axi_n`` are synchronized inside the block and act two
edges of their own clock after they change, so each reset must be held low for
at least four edges of its clock with the clocks running. Count the ``clk``
rising edges after ``rst_n`` falls as 1, 2, 3. From edge 2 until the core
initialization has finished, ``pb_ntf_ready`` and ``eg_req_ready`` are low and
``STATUS.READY`` reads 0. From edge 3, ``eg_reset`` is high and
``pb_rel_valid``, ``eg_rsp_valid`` and ``eg_act_valid`` are low. From the
second ``clk_axi`` edge after ``rst_axi_n`` falls until the second after it
rises, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low.

A core reset alone discards every queued packet, every handle and descriptor,
the release queue and the counters, and does not release the buffers that the
discarded packets held (the packet buffer reclaims them). It keeps the fan-out
rows, the fan-out counts and the weights, and clears every group enable and
``CONTROL.ENGINE_ENABLE``. After ``rst_n`` rises the engine initializes its
memories for 140 cycles at most; ``STATUS.READY`` then reads 1 and the readies
can rise. The AXI side keeps working throughout: an access that needs the core
domain while the core is in reset completes with SLVERR (see `Registers`_).

``eg_reset`` tells the egress scheduler that the core has been reset. It is a
register output that rises on the ``clk`` edge at which the synchronized core
reset clears the transmit pipeline and the ``eg_rsp`` and ``eg_act`` output
registers, and it falls once the initialization has finished, within the same
140 cycles. ``STATUS.READY``, ``eg_req_ready`` and ``pb_ntf_ready`` can rise
in the cycle in which ``eg_reset`` falls, and not before. A request accepted before ``eg_reset`` rises is answered before it
rises or never. When the scheduler sees ``eg_reset`` high, it must drop every
request still outstanding and clear every interface it tracks as set (see
`Transmit`_), because the core reset has emptied every interface queue. A
request presented but not accepted when ``eg_reset`` rises may be withdrawn,
although the valid/ready rule would otherwise hold it. One held through the
reset is accepted when ``eg_req_ready`` rises again and is answered like any
request for an empty interface, with ``eg_rsp_empty``. Once ``eg_reset``
falls, traffic resumes as after power-up, and a scheduler that withdraws its
requests gets no ``eg_rsp_empty`` because of the reset. For example, a scheduler
that has requests for interfaces 4 and 7 outstanding and tracks interfaces 4,
7 and 9 as set when ``eg_reset`` rises forgets both requests and all three
interfaces, and requests none of them until an ``eg_act`` names it again.

An AXI reset alone returns the slave to idle and never disturbs traffic. An
access that the core domain had already taken completes there, and its
response is dropped. The first access after either reset ends is served
normally.

Packet flow
-----------

Notifications
~~~~~~~~~~~~~

Each accepted notification is either queued or dropped. It is dropped when its
group is not below ``GROUPS``, when the group is disabled, or when the group's
fan-out count is zero. A dropped notification takes no handle: its pointer is
released on ``pb_rel`` and it is counted in ``DROP_COUNT``. A queued
notification takes one of 1,024 packet handles, is counted in
``ARRIVAL_COUNT`` and is appended to its group's session queue with the
group's fan-out count at that moment as its reference count.

``pb_ntf_ready`` is low while ``CONTROL.ENGINE_ENABLE`` is 0 and while the
release queue is nearly full (see `Release`_). Once all 1,024 handles are in
use, the next notification to be queued waits for a handle, and the
notifications accepted behind it wait with it in order, dropped ones included.
The arrival pipeline holds up to ``HELD_NOTIFICATIONS`` waiting notifications,
so ``pb_ntf_ready`` falls after that many more queued notifications at the
most, and rises again as handles are freed. Dropped notifications do not
wait while none waits ahead of them.

The engine accepts one notification per 1.5 cycles sustained, and may accept
notifications in consecutive cycles.

=========================  =====  ==========================================================
figure                     value  meaning
=========================  =====  ==========================================================
``HELD_NOTIFICATIONS``     3      queued notifications accepted beyond the last free handle
=========================  =====  ==========================================================

Replication
~~~~~~~~~~~

A group is active while its session queue holds packets. The replication
server visits the active groups in weighted round robin. A pick pointer goes
round the groups in increasing order once a round; at an active group of
weight w (1 to 4) the server makes up to w consecutive visits, as long as the
group is still active when the next pick is made. Each visit takes every
packet queued in the session when the visit takes the group, as one batch,
and links the batch to every interface whose bit is set in the group's
fan-out row, in increasing interface order, one interface per cycle. Each
such link is one copy, counted in ``COPY_COUNT``. When the link makes an
empty interface queue non-empty, ``eg_act_valid`` is asserted for one cycle
with that interface. A visit is picked, and takes its group in the next
cycle, when at most three copies of earlier visits remain to be made, so its
copies follow theirs without a gap. The take comes four cycles before the
visit's first copy is linked, a group has at most one visit waiting, and the
pick is made among the groups active at that time. For the two cycles after
its pick, a visit counts as four copies if its group's row has more than
three interfaces, and as one otherwise. Behind one or two visits whose rows
have two or three interfaces, a take can therefore come up to four cycles
earlier, so the largest lead of a take over its visit's first copy is eight
cycles, longer only by the cycles in which a copy waits to be linked (see
`Performance`_).

For example, group 5 with row bits 3 and 9 set and weight 1 receives packets
A and B. The first visit links the batch (A, B) to interface 3 and then to
interface 9. A packet C that arrives while the visit takes the group joins
the batch if the arrival is ordered before the take, and the next batch
otherwise (see `Where requests meet`_).

Transmit
~~~~~~~~

An accepted request for interface i is answered by exactly one response on
``eg_rsp``, at most 9 cycles after the request was accepted, with
``eg_rsp_interface`` = i. Responses come back in request order. If the queue
of interface i holds a packet, the response carries the packet at its head
(pointer and length), counted in ``TRANSMIT_COUNT``, and ``eg_rsp_last`` is 1
when no packet is left in that queue after it. Otherwise ``eg_rsp_empty`` is 1,
``eg_rsp_last`` is 0, pointer and length are 0, and the response is counted in
``EMPTY_COUNT``.

Packets of one group leave every interface in the order in which they were
accepted. Packets of different groups leave an interface in the order of
their copies. When the last copy of a packet has been sent, its handle is
freed and its pointer released on ``pb_rel`` in a cycle after the response
that carries that copy.

The scheduler tracks each interface by set and clear: ``eg_act`` sets it,
``eg_rsp_last`` and ``eg_rsp_empty`` clear it, and ``eg_reset`` clears every
interface (see `Clocks and resets`_). For every interface the engine
asserts ``eg_act`` after each ``eg_rsp_last``, never before it, so an
interface that holds a packet is always tracked as set. The two can leave in
the same cycle for one interface, and the scheduler must then apply the clear
before the set.

Release
~~~~~~~

Buffer pointers to release come from dropped notifications and from packets
whose last copy was sent, up to two a cycle. They wait in a release queue of
``RELEASE_DEPTH`` entries and leave on ``pb_rel`` one a cycle while
``pb_rel_ready`` is high. The order of releases is free. To avoid losing a
pointer, the engine lowers ``eg_req_ready`` and ``pb_ntf_ready`` as soon as
the free entries of the release queue fall to ``RELEASE_RESERVE``, the number
of releases that can still be pushed by requests and notifications accepted
before the readies fall. ``pb_rel_ready`` may stay low for any time; traffic
then stops without loss and resumes when releases drain.

=====================  =====  ==============================================
figure                 value  meaning
=====================  =====  ==============================================
``RELEASE_DEPTH``      32     release queue entries
``RELEASE_RESERVE``    10     free entries at which the readies fall
=====================  =====  ==============================================

Registers
---------

The slave serves one access at a time. Write address and write data may
arrive in either order, and a write whose address and data are both present
goes ahead of a read presented in the same cycle. Every register is 32 bits
wide, and the two low address bits (the byte offset) are ignored. A write must
have all four strobes set, and any other write changes nothing. Responses:

==========  =====  ==========================================================
response    code   when
==========  =====  ==========================================================
OKAY        0      the access was done
SLVERR      2      refused: see the register, partial strobes at any address,
                   write to a read-only register, group access while
                   ``GROUP_SELECT`` is not below ``GROUPS``, or core domain
                   in reset
DECERR      3      no register at this address, and a write changes nothing
==========  =====  ==========================================================

Refused and undecoded reads return 0. While the core domain is in reset, every
access other than a read of ``ID`` completes with SLVERR. While the core
initializes (``STATUS.READY`` = 0), the group registers (``GROUP_CONFIG``,
``ROW_COMMIT``, ``ROW_READ``) complete with SLVERR and the others work.

=======  ==================  ======  ==========  ==========================================
offset   name                access  reset       contents
=======  ==================  ======  ==========  ==========================================
0x000    ``ID``              RO      0x4D524501  block identifier
0x004    ``GROUPS``          RO      GROUPS      number of groups built (256 to 1,024)
0x008    ``CONTROL``         RW      0           bit 0 ``ENGINE_ENABLE``: notifications
                                                 are accepted. At 0, queued packets are
                                                 still replicated and sent.
0x00C    ``STATUS``          RO      0           bit 0 ``READY``: initialization done
0x010    ``GROUP_SELECT``    RW      0           bits 9:0, the group that the group registers use
0x014    ``GROUP_CONFIG``    RW      kept        the selected group (below)
0x018    ``ROW_COMMIT``      WO      none        write: commit the staging row (below)
0x020    ``ROW_STAGE0``..7   RW      0           staging row, word k at 0x020 + 4k
0x040    ``ROW_READ0``..7    RO      kept        selected group's row, word k at 0x040 + 4k
0x080    ``ARRIVAL_COUNT``   RO      0           notifications queued
0x084    ``DROP_COUNT``      RO      0           notifications dropped
0x088    ``COPY_COUNT``      RO      0           batches linked to an interface
0x08C    ``TRANSMIT_COUNT``  RO      0           packets sent
0x090    ``EMPTY_COUNT``     RO      0           requests answered empty
0x094    ``RELEASE_COUNT``   RO      0           pointers released on ``pb_rel``
=======  ==================  ======  ==========  ==========================================

The reset column gives the value after a core reset, and an AXI reset alone
changes no register. Bits that a register does not list read 0, and writes to
them are ignored. Word k of a row holds interfaces 32k to 32k + 31, interface
32k in bit 0. Reads of ``ROW_COMMIT`` return 0, with the response of any group
access. The counters are 32 bits, wrap round and are not cleared by reading. A
write completes (``s_axi_bvalid``) only after it has taken effect, so a later
read or a later notification sees it. A write that a core reset meets completes
with OKAY or SLVERR. OKAY means that it took effect before the reset. After
SLVERR, a weight or row that the reset keeps may hold the old value or the new
one, and the other registers take their reset values as usual.

``GROUP_CONFIG``
~~~~~~~~~~~~~~~~

=======  ============  ======  =========================================================
bits     field         access  meaning
=======  ============  ======  =========================================================
0        ``ENABLE``    RW      notifications to the group are queued; cleared by a core reset
9:8      ``WEIGHT``    RW      visits per round minus one (weight 1 to 4)
24:16    ``FANOUT``    RO      fan-out count: set bits of the committed row (0 to 256)
31       ``IDLE``      RO      no queued packet, no visit in progress, no notification
                               in the arrival pipeline
=======  ============  ======  =========================================================

A write sets ``ENABLE`` and ``WEIGHT`` together and is always accepted. After
power-up the weight, row and fan-out count of a group are unknown until they
are written, so software must commit the row and write the weight before it
enables the group. The group enable is 0 after every core reset.

Committing a row
~~~~~~~~~~~~~~~~

A row is written by filling ``ROW_STAGE0`` to ``ROW_STAGE7`` and then writing
``ROW_COMMIT``, which writes the staged row to the selected group's fan-out
row and its number of set bits to ``FANOUT`` in one step. The commit is
refused with SLVERR, and nothing changes, while the group is not idle
(``GROUP_CONFIG.IDLE`` = 0). To change a busy group, clear its ``ENABLE``,
wait until ``IDLE`` reads 1, and commit. The staging row keeps its contents
after a commit, so one staged row can be committed to several groups.

Where requests meet
-------------------

============================================  ==========================================================
requests                                      outcome
============================================  ==========================================================
arrival and visit on one group                ordered where the visit takes the group: an arrival ordered
                                              before the take is in that batch, otherwise in the next
copy and transmit on one interface            the transmit goes first; a transmit that empties the queue
in one cycle                                  answers with ``eg_rsp_last``, and the copy's ``eg_act``
                                              follows it
back-to-back copies to one interface          linked in copy order, every packet delivered
back-to-back transmits to one interface       served in request order, one a cycle
copies of one packet on many interfaces       counted in request order; the handle is freed and the
                                              pointer released exactly once, after the last copy
drop and last-copy release in one cycle       both queued; their order on ``pb_rel`` is free
``ENABLE`` cleared during traffic             accepted at once; notifications accepted after the write
                                              completes are dropped, queued packets are still delivered
``ENABLE`` set                                notifications accepted after the write completes are queued
``WEIGHT`` written during traffic             used from the next pick of the group
``ROW_COMMIT`` against traffic                refused while the group is not idle
requests for different interfaces             responses in request order
============================================  ==========================================================

Performance
-----------

The figures are counted in ``clk`` cycles and hold at every value of
``GROUPS``. Throughput is given in cycles per 1,000 events over a window of at
least 2,000 events while the unit is backlogged or offered one event each
cycle. Latency is counted from the rising edge that accepts the transfer to
the rising edge at which the result is valid, with no other traffic.

The arrival figure also holds while the scheduler drains one interface after
another, so that the engine sends copies of a few packets in most cycles.
Where the engine cannot keep a rate for a while, it waits and loses nothing. An arrival that cannot be queued at
once holds the notifications behind it in order, and ``pb_ntf_ready`` falls
once the input queue is full. A copy that cannot be linked at once holds
the copies behind it, so its ``eg_act`` comes later. Packets, batches and
responses keep the order given in `Where requests meet`_.

==================================  ======  ==============================================
figure                              limit   event
==================================  ======  ==============================================
``copy_cycles_per_k``               1,000   a copy (batch linked to one interface)
``transmit_cycles_per_k``           1,000   a response carrying a packet
``arrival_cycles_per_k``            1,500   a notification accepted
``arrival_latency_cycles``          13      notification accepted at an idle engine to
                                            ``eg_act_valid`` for its first interface
``transmit_latency_cycles``         9       request accepted to ``eg_rsp_valid``
==================================  ======  ==============================================
