Hessle-MRE design plan
======================

Hessle-MRE is the multicast replication engine of one 400GbE egress port. It
is built flat in ASAP7 for a 900 MHz core clock, with about 48,000 standard
cells and 18 SRAM macros at the planned 512 groups. The engine uses the batch
multicast of "On Large Fan-Out Multicasting" (sections III and IV). Packets
wait on a queue per group (the session queue), and a replication server links
everything that a session has queued since its last visit to each interface
of the group, one interface per cycle, through a batch descriptor. The work
per packet then does not grow with the fan-out, and no memory needs a
speed-up. Replication by circulating packets through the switch fabric ("Design
of multicast controller for high-capacity Internet router", Introduction)
needs a fabric behind the port, which an egress port does not have.

What is seen at the ports and registers is specified in ``doc/interface.rst``.

Data flow
---------

Data flows from west to east. A notification from the packet buffer enters on
the west edge and takes a packet handle. The arrival writes the packet record
(pointer, length, fan-out) and links the packet behind its session's tail. The
group becomes active, and the group picker chooses it in weighted round robin.
The visit reads the session head and the group's 256-bit fan-out row, and the
interface picker walks the row, one interface per cycle. For each interface the
copy takes a free descriptor and links it behind the interface's tail. The
egress scheduler on the east edge asks for one interface per cycle. The
transmit follows that interface's queue, descriptor by descriptor and packet by
packet, and returns one packet per request. After the last copy of a packet
its buffer pointer goes back west on ``pb_rel``.

As an example, take group 5 with interfaces 3 and 9 in its row. Packets A and B
arrive and are linked as A then B on the session queue. The visit takes the
batch (A, B). The copy to interface 3 writes "first A, last B" into the
descriptor at the tail of interface 3, and the copy to interface 9 does the
same on interface 9 in the next cycle. Both descriptors point at the same two
records. A request for interface 3 returns A and the next one returns B. Each
of A and B is released after its second transmit.

Units
-----

The top level ``hessle_mre`` holds four units, the two reset synchronizers and
the ``clk_axi`` clock gate, and no logic beyond the readiness terms and the
``eg_reset`` register below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - function
   * - arrival
     - ``mre_arrival`` in ``mre_sessions``
     - takes a notification, allocates a handle, sends the record and link to
       the record store, writes the session head and tail and sets the
       group's active bit. A notification to a group that is out of range,
       disabled or of fan-out count zero is dropped, and its pointer goes to
       the release queue without a handle.
   * - group picker
     - ``mre_group_picker``
     - keeps the active set (one bit per group) and picks and clears one
       active group a cycle in weighted round robin, when the visit allows a
       pick. It also keeps a bit per group that tells whether the group's
       committed row has more than three interfaces. A row commit writes
       the bit, and a core reset keeps it, as it keeps the row.
   * - visit
     - ``mre_visit``
     - allows a pick while at most three copies lie ahead of it, reads the
       session head word and the fan-out row, and forms the batch (first and
       last handle).
   * - interface picker
     - ``mre_interface_picker``
     - holds the current row and the next one, and issues one copy command a
       cycle.
   * - copy
     - ``mre_copy`` in ``mre_queues``
     - reads the interface tail, links a free descriptor behind it, moves the
       tail and reports ``eg_act`` when the queue was empty.
   * - transmit
     - ``mre_transmit``
     - reads the interface head, the successor bit, the descriptor word when
       the head batch is used up, and the record (or its cache). It answers
       the request, counts the copy and frees the handle after the last copy.
   * - record store
     - ``mre_record_store``
     - the four record banks, the handle allocator and a write buffer per bank
       whose entries also answer transmit reads.
   * - release
     - ``mre_release``
     - queues pointers from drops and last copies and sends them on
       ``pb_rel``.
   * - configuration
     - ``mre_config``
     - the AXI4-Lite slave and register file on ``clk_axi``, and on ``clk``
       the access sequencer, the counters and the 256-bit row staging
       register.

The top level gates the two ready ports with these terms:

* ``core_ready``, the inverse of the ``eg_reset`` register
  (``STATUS.READY``),
* ``arrival_hold``, which stops notifications while the core is not ready,
  while ``CONTROL.ENGINE_ENABLE`` is 0 and while the release queue is nearly
  full,
* ``transmit_hold``, which stops requests while the core is not ready and
  while the release queue is nearly full.

``eg_reset`` is one flip-flop that drives its port directly. The core reset
sets it synchronously, on the same edge that clears the transmit and copy
pipelines and their output registers, and it clears in the cycle after both
units' initialization is done. Because ``core_ready`` is taken from it, both
readies are low and ``STATUS.READY`` reads 0 for exactly as long as
``eg_reset`` is high, and no response or ``eg_act`` can leave under it.

Running out of handles does not enter these terms. The arrival's input queue
(two entries) and its allocate stage hold up to three notifications that wait
for a handle, and ``pb_ntf_ready`` falls when the input queue is full. The
interface specification gives this depth as ``HELD_NOTIFICATIONS``.

Memories
--------

Handles and descriptors are 10 bits (1,024 of each), interfaces 8 bits and
groups 10 bits at the port. Each memory sits behind one of two wrappers,
``mre_sram_1rw`` for the single-port macros and ``mre_regfile_1r1w`` for the
register files. A register-file read of the word written in the same cycle
returns the old word, so the logic forwards such writes. The floorplan finds
each macro by its instance name.

.. list-table::
   :header-rows: 1
   :widths: 15 20 11 20 17 17

   * - memory
     - macro
     - count
     - instance name
     - read by
     - written by
   * - fan-out bitmaps
     - ``fakeram7_256x256`` (1RW)
     - GROUPS/256
     - ``u_bitmap_ram``
     - visit
     - configuration
   * - session heads
     - ``fakeregfile_128x64`` (1R1W)
     - GROUPS/256
     - ``u_session_head_ram``
     - visit
     - arrival, configuration
   * - session tails
     - ``fakeregfile_128x64``
     - GROUPS/256
     - ``u_session_tail_ram``
     - arrival
     - arrival, configuration, initialization
   * - packet records
     - ``fakeram_256x64`` (1RW)
     - 4
     - ``u_record_ram``
     - transmit, arrival (link), free-list refill
     - arrival, free-list push
   * - reference counts
     - ``fakeregfile_128x64``
     - 2
     - ``u_refcount_ram``
     - transmit
     - transmit, initialization
   * - batch descriptors
     - ``fakeram7_256x32`` (1RW)
     - 4
     - ``u_descriptor_ram``
     - transmit, free-list refill
     - copy, free-list push
   * - interface heads
     - ``fakeregfile_128x64``
     - 1
     - ``u_interface_head_ram``
     - transmit
     - transmit, initialization
   * - interface tails
     - ``fakeregfile_128x64``
     - 1
     - ``u_interface_tail_ram``
     - copy
     - copy, initialization

At GROUPS = 512 that is 2 + 2 + 2 + 4 + 2 + 4 + 1 + 1 = 18 macros. The words
are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 36 24 22

   * - memory
     - word (bits)
     - address
     - used
   * - fan-out bitmaps
     - one group's row, interface i in bit i (256)
     - macro g[9:8], word g[7:0]
     - 256 of 256
   * - session heads
     - two groups a word, each first handle (10), copy of the tail handle
       (10), weight less one (2)
     - macro g[9:8], word g[7:1], half g[0]
     - 44 of 64
   * - session tails
     - two groups a word, each tail handle (10), fan-out count (9), enable (1)
     - as the heads
     - 40 of 64
   * - packet records
     - pointer (24), length (14), fan-out (9), next handle (10)
     - bank h[1:0], word h[9:2]
     - 57 of 64
   * - reference counts
     - four handles a word, copies sent so far (16 each)
     - macro h[0], word h[7:1], lane h[9:8]
     - 64 of 64
   * - batch descriptors
     - next descriptor (10), first handle (10), last handle (10), and a bit
       that is set when first equals last, so that the transmit needs no
       compare behind the descriptor read at a batch boundary
     - bank d[1:0], word d[9:2]
     - 31 of 32
   * - interface heads
     - two interfaces a word, each current descriptor (10), current handle
       (10), last handle (10), exhausted (1)
     - word i[7:1], the even interface in bits 31:0
     - 62 of 64
   * - interface tails
     - two interfaces a word, each tail descriptor (10)
     - as the heads
     - 20 of 64

A group needs 22 bits of head and 20 of tail. Two groups then share a word,
and one register file of 128 words holds 256 groups, as many as one bitmap
macro. The fan-out count needs 9 bits because a full row has 256 set bits. A
count lane is 16 bits wide although 9 would do, which keeps each lane on a
byte boundary of the write mask.

The reference count of a packet is its fan-out, stored in the record at
arrival, less the copies sent, which the count memory holds. Only the
transmit reads and writes the count memory. The transmit of the last copy
writes the count back to zero and frees the handle and the pointer, and an
arrival has no count to write.

Each interface queue holds one descriptor at its head whose batch has been
sent completely (the sentinel). A copy therefore writes its link into a
descriptor that already exists and does not write the head memory. Slot d
describes the batch that follows descriptor d on its queue. At core reset
interface i starts on descriptor {i[7:2], b}, where the bank b is the XOR of
the four 2-bit digits of i. This maps the interfaces one to one onto
descriptors 0 to 255 and starts neighbouring interfaces in different banks
(interfaces 0, 4, 8 and so on would otherwise all start in bank 0). The
never-used counter of each descriptor bank starts after its 64 sentinels.

Whether a descriptor has a successor is held in a 1,024-bit successor map in
flip-flops, not in the descriptor word. The copy sets the bit of the
descriptor it links behind and clears the bit of the one it allocates. The
map resets to zero, and the transmit uses a descriptor word only when the bit
says that a successor is there. A stale or power-up word is therefore not
followed, and no memory word is used before it has been written since reset.

Free handles and descriptors are kept by bank. A bank gives entries first from
a recycle FIFO of recently freed ones, then from a never-used counter after
reset, and only then from the free list threaded through the next fields in
memory. Pushes onto the list and refills from it happen only when the FIFO
overflows or runs dry. A new packet takes a handle from a different bank than
the previous packet of its session, and the copy allocates a descriptor from a
different bank than the tail it links behind.

Port budget
-----------

At full rate the engine makes one copy and one transmit per cycle and takes
one arrival per 1.5 cycles (0.67 per cycle). The table counts the accesses per
cycle of each memory against what its macros can do.

.. list-table::
   :header-rows: 1
   :widths: 18 44 20 18

   * - memory
     - accesses per cycle
     - demand
     - capacity
   * - packet records
     - transmit read 1 at most, arrival record write 0.67, link read 0.67,
       link write 0.67
     - 3.0 on 4 banks
     - 4, one per bank
   * - batch descriptors
     - link write 1, transmit read 1 at most
     - 2.0 on 4 banks
     - 4, one per bank
   * - reference counts
     - transmit read 1, transmit write 1
     - 1 + 1
     - 1 + 1 per macro
   * - interface heads
     - transmit read 1, transmit write 1
     - 1 + 1
     - 1 + 1
   * - interface tails
     - copy read 1, copy write 1
     - 1 + 1
     - 1 + 1
   * - session heads
     - visit read 1, arrival write 0.67
     - 1 + 0.67
     - 1 + 1 per macro
   * - session tails
     - arrival read 0.67, arrival write 0.67
     - 0.67 + 0.67
     - 1 + 1 per macro
   * - fan-out bitmaps
     - visit read 1 at most (a fan-out 1 group picked each cycle)
     - 1
     - 1 per macro

The link into the previous packet is a read-modify-write, because the 64-bit
record macro has no write mask. The records are the tight case. The transmit
has priority on its bank, and a pending arrival write waits in that bank's
write buffer. Three points of this budget came from the design review (see
``doc/design_review.rst``).

* One packet sent to many interfaces in a row would read one record bank in
  each cycle (R3). A record cache of four entries in the transmit serves
  repeated reads of one handle without a bank access, and drops a handle's
  entry when the handle is freed. With a fan-out of 256 the bank sees about
  one read per packet instead of 256.
* The reference counts would need a write per arrival and per transmit on one
  port (R4). Counting copies sent instead of copies left removes the arrival
  write.
* Free-list pushes must stay out of the steady state (R5). Had the counter
  been used before the recycle FIFO, the FIFOs would fill during the first
  1,024 allocations. Each later free would then become a record write, 3.67
  accesses a cycle on 4 banks. With the FIFO first, a freed handle is
  normally taken again before it spills.

For the descriptors, the successor map keeps the cost of a batch at one link
write and one read (R1). With a valid bit in the word instead, a refilled
interface needs a second read to learn whether its batch is the last, and a
batch costs four accesses.

Bank queues
-----------

The transmit's read owns its record or descriptor bank in the cycle it is
issued, so every other access to a bank waits in a small queue of that bank
until the transmit leaves a cycle free. Every queue entry answers transmit
reads of its address, and an entry is dropped when its handle or descriptor
is freed, because nothing reads the word again before it is written anew.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - queue (per bank)
     - entries
     - an entry leaves
     - when the queue is full
   * - record entries
     - 2
     - written in a free cycle
     - an arrival whose new handle is in the bank waits in the enqueue stage
   * - link entries
     - 3
     - read and written back in two free cycles, or dropped when its handle
       is freed
     - an arrival whose session tail is in the bank waits in the enqueue stage
   * - descriptor links
     - 10
     - written in a free cycle, or dropped when its descriptor is freed
     - copies wait before the tail read while any bank holds 9 or more, and
       the interface picker is held

A waiting arrival holds the arrivals behind it, because the enqueue stage
keeps the session order. The input queue then fills and ``pb_ntf_ready``
falls. A waiting copy delays the copies behind it. Nothing is dropped or
reordered in either case, and only the rates change.

Record banks under transmit load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scheduler that drains one interface after another can keep the transmit
on one record bank for thousands of cycles. Sixteen packets of fan-out 256
in one bank, for example, are read there in about three cycles of four
(review case S4), which leaves that bank a free cycle in four. The arrival
used to put every fourth new record in that bank and wait for it in order,
and arrivals fell to about 2,231 cycles per 1,000.

Each record bank therefore keeps a load count of two bits, which counts up
in a cycle with a transmit read of the bank and down in a cycle without one.
It is taken from the registered read, one cycle late, so that the late read
handle drives nothing new. A bank whose count is 2 or 3 is busy. A bank read
in three cycles of four stays busy, and a bank read in one cycle of four
becomes busy only after two reads in a row. The arrival's allocate stage
takes its handle, from a rotating start, out of the first of these sets that
is not empty:

1. banks with a free handle that are not busy and do not hold the session's
   previous packet,
2. banks with a free handle that do not hold the session's previous packet,
3. the bank of the session's previous packet.

The busy flags are registers, so the choice stays as shallow as before.

Steering also keeps the packets that would load a bank out of it, so the
bank_hog phase of ``+test=bank`` places its 24 hog packets (128 copies each)
in bank 0 before its window opens. One group first takes all 1,024 handles
in turn over the banks. Its interface is then asked for one packet at a
time, and the one handle so freed goes to a notification that waits for it,
a hog packet whenever the handle is in bank 0. The window drains the hog
interfaces one after another, with 22 request slots in 100 left to a
single-copy interface, while a notification is offered in every cycle and
one in three goes to a disabled group. In ``make -f mk/sim.mk sim TEST=bank
SEED=6`` the 2,000 arrivals of the window take 1,175.5 cycles per 1,000,
within the limit of 1,500, and the transmit reads bank 0 in 1,834 of the
2,351 cycles. The earlier form of the phase gave 1,640.5 before steering.

A record reaches a busy bank only when no other bank has a free handle
ready. In the bank_hog window the other banks hand out handles from their
free lists in memory, which their pools fetch one at a time, and the probe
run (``make -f mk/sim.mk probes``) counts 80 of the window's new records in
bank 0. In 73 of these no quiet bank had a handle ready, and in the other 7
the only one that had held the session's previous packet. Each of them waits
for a free cycle of bank 0. Two record entries are enough for the other
banks. Arrivals come at most once in 1.5 cycles and rotate over at least two
candidate banks, so a quiet bank gets at most one new record in three
cycles, and the transmit reads a quiet bank in fewer than half of the recent
cycles.

A link goes to the bank of the session's tail, which the arrival does not
choose. A session whose tail lies in a busy bank links into it once, and its
next packet goes elsewhere, so the busy bank collects at most one link for
each session whose tail lay there when the load began. Each link takes two
free cycles, one link in eight cycles at three reads in four. Three arrivals
in a row that all link into the busy bank, at one per 1.5 cycles, leave
3 (1 - 1.5/8), about 2.4 entries behind, so the three link entries carry
such a run without a stall, and links that come no closer than one in eight
cycles never fill them. A longer run makes the arrival wait as the table
above says. Six entries were tried and gave the same figure in the earlier
bank_hog window of ``+test=bank`` (1,000.0 cycles per 1,000 in seeds 1 to
16) for 2,786 more cells (``make synth``: 68,397 against 65,611), so the
depth stays at three. That window did not load one bank, and the present one
puts only 3 links behind a tail in bank 0, so neither shows what the depth
is worth under the load.

Descriptor banks and clustered tails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy writes its link into the bank of the interface's tail descriptor,
and the tails lie wherever earlier traffic left them, since the allocation
places only the new tail. Suppose that the tails of twenty interfaces in a
row are mostly in bank 0 and a broadcast visit runs over them. The links then
go into bank 0 at nearly one a cycle. A backlogged transmit follows the copy
a few interfaces behind, and for an interface that it had drained, the
exhausted head is the very descriptor that the copy has just linked. Those
reads go to bank 0 as well. Each batch of the run used to cost bank 0 two
accesses, the queued write and the read, so bank 0 had up to two accesses
a cycle. Its queue of 8 entries reached 7, where the copy's room test stops
it, and the copy waited, in the run ``+test=workload +seed=8`` at 1000.4
cycles per 1,000 copies.

The fix drops a queued link when its descriptor is freed. The transmit
frees the head descriptor in the cycle it moves past it, after it has taken
the word through the forward, and the successor map keeps any later read
from the word until a new link writes it. A dead entry leaves the queue
without a bank access, and spills and refills may use the cycle. A batch
whose link the transmit reads while it is queued then costs its bank the
read alone.

The argument for one copy a cycle takes any bank X and any placement of the
tails. X serves one access a cycle, and its queue gains at most one link per
copy. An entry leaves in each cycle in which X has no transmit read, and a
transmit read of a descriptor whose link is queued removes that entry too,
a few cycles later, through the free. The queue can therefore only grow in a
cycle in which a copy links into X while the transmit reads a word of X that
was written before. That word belongs to a batch that was linked and
written before the run of links into X, and each such word is read once. The
growth over a run is bounded by the number of those older words that the
transmit reads during the run, and it does not depend on how the tails are
placed. The copy never waits while that number stays at 8 or below, the
fill up to which the copy's room test lets it go on. The copy learns its tail's bank only from
the tail read, so the test asks for room in every bank and keeps one entry
for the copy in the interface stage. With the drop alone and 8 entries, a
few workload seeds still stopped the copy for a cycle or two. These were
runs in which the transmit served interfaces whose heads and tails both lay
in the bank of the run. Over seeds 1 to 320 of ``+test=workload``, with a
display of each bank's fill added to a copy of the RTL, the fullest queue
held 7 entries, in three seeds, so 10 entries, whose room test stops the
copy at 9, leave two to spare. One more entry in each bank costs about
1,371 cells (``make synth``: 65,611 cells with 10 entries, 66,982 with 11),
and about 950 an entry over a sweep from 10 to 40 entries
(``runs/old_heads.rst``).
A scheduler that, through a long run of links into X, serves only interfaces
whose head batches were written into X long before can still fill the
queue, and the copy then waits as specified. The old_heads phase of
``+test=fanout256`` builds such a run of 32 links and measures 1,011.0 cycles
per 1,000 copies, above the specification's 1,000 (review R8-9). The
transmit loses in the same window: 39 of its 2,383 requests are refused,
because the 32 freed heads of bank X overflow X's recycle FIFO and their
list pushes wait for bank cycles. Three changes were tried and measured
(``runs/old_heads.rst``). Queues of 31 entries pass this window at 30% more
cells, but requests for empty interfaces whose heads lie in X (review R8-10)
can keep X busy for as long as the scheduler likes, and then no depth is
enough. The empty_polls phase of the same run asks for 32 such interfaces
three times each during the run of links and measures 1,039.5. Holding
requests while a queue fills moves the loss to the transmit, and skipping
the read for an empty interface removes only R8-10. With four single-port
descriptor macros, one copy a cycle under every schedule needs
a bound in the specification on the older words of one bank that the
scheduler reads during a run of links into that bank, so the miss stays
listed.
The allocation keeps its rule (a bank other than the tail's, taken in turn,
with a bank whose recycle FIFO is filling first). Steering the new
descriptor away from busy banks does not help, because the links of a run
go to tails that were placed before it.

Pipeline
--------

Copy and transmit
~~~~~~~~~~~~~~~~~

The copy and the transmit share the interface state: heads, tails, the
successor map and a non-empty flag per interface, which mirrors what the
scheduler tracks. The copy sets the flag and reports ``eg_act`` when it was
clear, and the transmit clears it when it answers ``eg_rsp_last``.

A copy command reads the interface tail in the cycle it is accepted. The next
cycle is the copy's interface stage, which takes a free descriptor, writes the
link into the tail descriptor, moves the tail, sets the successor bit and
tests and sets the flag. An event register and the output register follow, so
``eg_act_valid`` comes three cycles after the copy command is accepted.

A request takes five cycles, whether or not it crosses a batch boundary.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - stage
     - work
   * - 1
     - request register
     - the request is registered and the head read issued
   * - 2
     - head stage
     - the head word is merged with the transmits still ahead on the same
       interface, and an exhausted head reads its descriptor word
   * - 3
     - interface stage
     - the successor bit decides between the next batch and an empty answer,
       the handle is chosen (from the head, the record just read for the
       transmit ahead, or the descriptor word), and the record and count
       reads are issued
   * - 4
     - finish stage
     - a packet that ends its batch samples the successor bit again and, if
       there is none, clears the flag and becomes ``eg_rsp_last``. The new
       head is written and the packet is released after its last copy
   * - 5
     - response register
     - ``eg_rsp_valid``

The descriptor word is read whenever the head is exhausted and used only if
the successor bit is set, so a boundary costs no extra cycle. When a copy and
a transmit work on one interface in the same cycle, the transmit goes first,
and the copy's flag test includes the transmit's clear. The scheduler must see
the clears and sets in the order in which they were decided. ``eg_act`` leaves
two cycles after the copy's interface stage, so it comes one cycle after an
``eg_rsp_last`` decided in the same cycle, and in the same cycle as an
``eg_rsp_empty`` decided in the same cycle. One stage earlier or later breaks
the scheduler's view (cases ``act_early`` and ``act_late`` of the interface
pipeline model). A copy that finds no free descriptor waits before its tail
read and holds the interface picker.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Requests that meet on one group are ordered where the arrival sets the active
bit and the pick clears it, and requests that meet on one interface are
ordered at the interface stages above. The forwards that keep back-to-back
operations on one group, interface or handle at full rate, the choices that
the models fixed, and the three Murphi models that check them
(``make -f mk/model.mk model``, outside CI) are described in
``doc/models.rst``. Each counterexample found there is kept as a test case in
``tests/cases``.

One-cycle loops
~~~~~~~~~~~~~~~

The copy, the transmit and the picks run at one per cycle sustained, so each
closes a loop in one cycle. These loops are

* the active-set pick and clear, 512 bits at GROUPS = 512, searched in two
  levels with registered summaries per 64 groups,
* the row find-first-set and clear, 256 bits,
* the interface-tail forward between back-to-back copies to one interface,
* the record read to next handle between back-to-back transmits to one
  interface (macro clock-to-output, a 4:1 bank mux, at most one 2:1 forward
  mux, the handle choice and the read address),
* the descriptor-word read at a batch boundary, on the same path,
* the count add and forward between back-to-back copies of one handle. The
  count is written back from a register one cycle after the add, so the
  forward reaches two copies deep.

Other paths get a register stage. The loops are budgeted at the slow corner
(SS, 0.63 V, 100 C). The SRAM macros have only a typical timing view, which
sign-off derates by 10% in place of the 5% on-chip variation of the cells. The
macro figures below rest on that view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - from a macro (ps)
     - flip-flop to flip-flop (ps)
   * - clock period
     - 1,111
     - 1,111
   * - setup uncertainty
     - 33
     - 33
   * - clock-to-output, derated
     - 240 (218 + 10%)
     - 79 (75 + 5%)
   * - setup, derated
     - 55 (50 + 10%)
     - 28 (27 + 5%)
   * - left for logic and wire, derated
     - 783
     - 971
   * - the same before the 5% derate
     - 746
     - 925

The flip-flop column is for the scan flip-flop ``SDFHx1`` in LVT at the slow
corner with a light load. Clock skew between the launching and capturing
registers comes out of the last two rows. The record loop needs about 400 ps
of logic and wire after the macro, which leaves about 380 ps. The design
review counted the 5% derate on top of the 10% for the macro (about 250 ps of
clock-to-output) and found about 770 ps, which is the safer reading.

Latency
~~~~~~~

Latency is counted in core cycles from the edge that accepts the transfer to
the edge at which the result is valid, the way the testbench counts it. A
request takes the five cycles in the table above, against 9 allowed. A
notification at an idle engine reaches ``eg_act_valid`` in 11 cycles, against
13 allowed. The testbench's latency run measured the same 11 and 5 on the
first complete RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - notification to ``eg_act_valid``
     - unit
   * - 1
     - session tail read, input queue
     - arrival
   * - 2
     - allocate stage, a handle taken or the notification dropped
     - arrival
   * - 3
     - enqueue stage, record command accepted, session head and tail written,
       active bit set
     - arrival
   * - 4
     - pick
     - group picker
   * - 5
     - head and row read
     - visit
   * - 6
     - batch formed, row handed over
     - visit
   * - 7
     - interface pick
     - interface picker
   * - 8
     - copy command register, interface tail read
     - interface picker, copy
   * - 9
     - interface stage
     - copy
   * - 10
     - event register
     - copy
   * - 11
     - output register
     - copy

The plan first budgeted 9 cycles. The allocate stage, a second cycle for the
head and row read and the event register that lines ``eg_act`` up with
``eg_rsp`` added three, and the input register was folded into the tail read.
The margin of 2 cycles on this path and 4 on the request path is for register
stages that placement may ask for, such as on the long wires between the
banks.

Release queue
~~~~~~~~~~~~~

Pointers to release come from two producers, drops in the arrival and last
copies in the transmit, up to two a cycle. ``mre_release`` registers both
pushes, writes them into a 32-entry queue of flip-flops and sends one a cycle
through an output register. The readies must fall early enough that each push
still in flight finds an entry. The reserve is the sum of

* the drops that the arrival can still push after ``arrival_hold`` rises
  (``ARRIVAL_RELEASE_STAGES``),
* the frees that the transmit can still push after ``transmit_hold`` rises
  (``TRANSMIT_RELEASE_STAGES``),
* 3 more, two for the pushes held in the input register that the count does
  not see yet and one because two pushes in the cycle the hold is decided can
  take the free entries one below the threshold.

The package sets the transmit's count to 5 and the arrival's to 2, and the
reserve is 5 + 2 + 3 = 10 of the 32 entries. The hold is a
register that rises when the free entries fall to the reserve. The interface
specification gives ``RELEASE_DEPTH`` and ``RELEASE_RESERVE`` to the chip
team. The queue asserts that it does not overflow.

Clocks and resets
-----------------

The core clock ``clk`` has a period of 1.111 ns (900 MHz). That is 1.5 times
the 595 Mpps minimum-frame rate of 400GbE, which one arrival per 1.5 cycles
matches. It enters on the south edge.

``clk_axi`` (450 MHz) is made inside the block by one clock-gate cell
(``u_axi_clock_gate``) on ``clk`` whose enable is the south input
``clk_axi_en``. The chip's clock controller drives the enable high in every
second cycle, and the gate passes the following ``clk`` pulse. The SDC
defines ``clk_axi`` as a generated clock on the gate output with
``-edges {1 2 5}`` from ``clk``, a 2.222 ns period whose high phase is one
``clk`` high phase. A path between the two clocks is then timed as a
single-cycle path on ``clk``, and there is no multicycle or false path between
them. There are no asynchronous clocks. A core signal read by a ``clk_axi``
register is held as a level until an AXI edge has sampled it, because that
edge may come one core cycle after the change.

``rst_n`` and ``rst_axi_n`` are asynchronous inputs. Each passes a two-flop
synchronizer (``mre_reset_sync``) in its own clock domain. The synchronizer
has no asynchronous clear, and the other registers use the synchronized reset
synchronously. With no asynchronous reset anywhere, each flip-flop in the
block can be a scan flip-flop. The reset acts two edges after the pin changes
and needs a running clock. Registers on data paths have no reset. Wide
registers with a common enable (the row buffers, the staging register, large
holding registers) are clocked through ``mre_clock_gate``, whose test enable
is ``scan_en``.

After a core reset the units write the interface heads and tails, clear the
reference counts and clear the group enables in the session tails. All these
register files have 128 words and are written in parallel, one word a cycle.
Initialization thus ends 128 cycles after the synchronized reset rises, about
130 cycles after ``rst_n`` rises, and ``eg_reset`` falls one cycle later,
within the 140 cycles that the interface specification allows.

Scan
----

The design has two modes. In mode ``func``, ``scan_en`` is held at 0. In mode
``shift`` it is held at 1, the clock gates (the ``clk_axi`` gate included) pass
``clk``, and the chains shift at 100 MHz (10 ns). Synthesis maps the registers
to ``DFFHQN`` flip-flops, which have a scan twin, and an odb script swaps them
for ``SDFH`` scan flip-flops and stitches them by position, because the flow's
scan insertion does not work on this kit. Both cells have only an inverted
output, and a chain that joins each output to the next scan input inverts the
data at each stage.

There are eight chains of equal length within one flip-flop. The flip-flops
are cut into eight vertical strips of equal count from west to east, and chain
k covers strip k, from ``scan_in[k]`` to ``scan_out[k]``. Both ports lie on the
south edge near the middle of the k-th eighth of the core width (about 29 um
at a core width of 235 um), so a strip can sit a little off its ports. No
chain ends on the first stage of a reset synchronizer.

Inside a strip the flip-flops of one clock branch (the clock root or one clock
gate) are stitched one after another, in a serpentine of eight columns, before
the chain moves to the next branch. Two flip-flops under different gates can
be 60 ps apart in insertion delay at the fast corner, which is more than the
30 ps clock-to-output of a direct QN-to-SI hop. Stitched by position alone, the
chains of the trial build at c5c091d gave 399 scan-input hold misses in mode
``func`` and 24 in ``shift`` before repair (worst -168 ps). Stitched by branch,
the same placement gave 37 and 28 (worst -21 ps in ``shift``), for about half
again as much hop wire (21,500 to 32,300 um).

Size
----

The active set, the group picker and the session memories grow with GROUPS,
and so do the bitmap macros. The other 12 macros are fixed. The macro count is
12 + 3 GROUPS/256, and the LEF outlines give the macro area.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - GROUPS
     - macros
     - macro area (um2)
     - standard cells after synthesis
   * - 256
     - 15
     - 8,692
     - 45,610 logic cells (50,664 with buffers)
   * - 512
     - 18
     - 12,047
     - 48,064 logic cells (53,457 with buffers)
   * - 768
     - 21
     - 15,401
     - 51,017 logic cells (57,169 with buffers)
   * - 1024
     - 24
     - 18,756
     - 53,677 logic cells (60,469 with buffers)

The counts are from the first synthesis of the complete RTL (run
``groups_sizing`` in ``runs/``), where logic cells leave out buffers and ties.
GROUPS is set to the legal value whose count comes nearest 48,000, which is
512. No logic is added or removed to reach a size. The queues unit has grown
since, for throughput, and the run record gives the later counts.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width to height 1.2:1, set at RTL freeze so that
utilization is 48% on the routed database. Utilization is the area of the
standard cells (taps included, fill and decap excluded) plus the macros, over
the core area. The macro area by LEF outline is ::

    2 x 33.25 x 84 + 4 x 16.72 x 42 + 4 x 8.36 x 42 + 8 x 8.36 x 33.6
    = 5,586 + 2,809 + 1,404 + 2,247 = 12,047 um2.

The outline was set at RTL freeze from the first pass through the clock tree
(run ``first_pass`` in ``runs/``), where the standard cells, taps and clock and
hold buffers included, took 9,655 um2. Setup repair after the tree, hold
repair on the routes and antenna diodes add a few percent, so we size for
10,000 um2. The core is then (10,000 + 12,047) / 0.48 = 45,931 um2, which at
1.2:1 is 234.8 x 195.6 um. The floorplan snaps this to 235.01 x 195.48 um
(site width and row grid, ``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/settings.mk``) with a margin of 2.16 um to the die, which is
239.33 x 199.80 um, or 47,817 um2. The routed figure is in the README.

Revision B keeps the width, the south edge and the origin and lowers the north
edge until utilization is 53%, by the same definition. ``make outline-b``
reads revision A's final database and gives the arithmetic. The final database
of run ``closure_a`` uses 22,013 um2 (standard cells with taps, and macros) of
the 235.01 x 195.48 um core, 47.92%. At 53% the core is 22,013 / 0.53 /
235.01 = 176.74 um high. The height snaps to 4 rows over a multiple of
2.16 um, which allows 173.88, 176.04 or 178.20 um (53.87%, 53.21% and
52.56%), and 176.04 um is nearest. The north edge comes down by 19.44 um, and
the die is 239.33 x 180.36 um, or 43,165 um2.

Revision B is a flow variant on frozen logic (``REVISION=b``, settings in
``flow/revision_b.mk``, build folder ``build/hessle_mre_b``). It starts from
revision A's synthesized netlist, so nothing is synthesized again. The
floorplan script places the north band flush with the new edge and copies the
pins from revision A's floorplan database: west, east and south pins with
their exact shapes and layers, north pins moved down with the edge at the same
x. Placement starts from revision A's, each cell at its x and at its height
scaled to the lower core, so that every flip-flop stays in its scan strip. The
scan chains are then rewired flip-flop for flip-flop as in revision A, because
the sign-off's frozen-logic check compares each scan input with revision A's.
Global placement then runs from there, and it moves the flip-flops well away
from their strips, so A's chains take about three times A's hop wire in B. A
placement that only legalizes the scaled places kept the hops near A's, but
its buffering was not timing-driven and it missed setup after the ECO
(``runs/closure_b.rst``).
Grid, M7 reservation, clock tree and repair are revision A's scripts with the
same settings. At 53% three things differ after routing: eight flip-flops
drove nets over the slew limit, the ECO's detailed route stopped once at a
pin without an access point and then left 43 markers, and the leaf buffers of
the record cache's entry gates stood about 75 um from their flip-flops, which
gave 70.2 ps of clock slew at TT against the limit of 60. Revision B's ECO
therefore gives such flip-flops their strongest twin, splits every clock leaf
with a register clock pin above 50 ps at the slow corner between its buffer
and a twin on the same input net, each at the centre of its half of the
loads, and starts the detailed route again after removing the wires of a pin
without access (``flow/eco_b.tcl``). In both revisions a group of more than
four loads over the slew limit gets a buffer of its own halfway from its
driver, however near, because a stronger driver alone left one such net in
revision B at 327 ps (``flow/eco.tcl``). A route-fix stage then reroutes the nets
of any marker left (``flow/route_fix.tcl``).

Both revisions end with a last pass that extracts the routed database again
(``flow/hold_b.tcl``, ``HOLD_PASS``). It swaps the data cells of every path
under 15 ps of setup margin to their SLVT twins, which have the same
footprint and pins and leave the routing as it is, then repairs hold up to
the flow's margin of 12 ps, moving only the new buffers, and reroutes their
nets, followed by its own route fix. Revision B needs it because its ECO
repairs hold on parasitics extracted before its clock split. Revision A needs
it because the ECO's setup repair cannot see the wires of the nets that its
slew buffers split. In revision A's layout of 69c25ee such a buffer on the
pick's clear net took 102 ps and left -15.9 ps of setup
(``runs/pick_count.rst``).

Macros
~~~~~~

Macros sit in bands along the north and south edges, flush with the core edge
or at least 14 um from it so that the rows beside them get taps. The rows are
cut 2 um around each macro, which serves as its halo. The pins of a macro all lie on one side edge (M4), and each macro
faces the logic it serves. The clusters follow the data flow from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 22 16 32 30

   * - cluster
     - place
     - macros
     - logic beside it
   * - sessions
     - north-west
     - session heads and tails, as pairs facing a channel
     - arrival, group picker
   * - bitmaps
     - south, centre-west
     - the two 84 um bitmap macros, pin edges facing each other across a
       24 um channel
     - row mux and interface picker in the channel
   * - descriptors and interface state
     - north-east
     - four descriptor banks, interface heads and tails, as pairs facing
       channels
     - copy, transmit
   * - records and counts
     - south-east
     - four record banks as two columns of two facing a 12 um channel, the
       two count macros behind the east column
     - transmit
   * - AXI
     - north centre
     - none
     - AXI slave, register file, ``clk_axi`` gate

Where a north macro and a south macro share a column (descriptors above
records), the gap between them is 171.7 - 84 - 42 = 45.7 um in revision A and
about 30 um in revision B. The channels between facing macros carry a partial
placement blockage of 60% during global placement, which leaves room for the
wires at their mouths. The blockage is removed before detailed placement,
which would treat it as a full blockage. The release pointer crosses back from the records to the west edge through
register stages.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - edge
     - prefix
     - pins
     - placement
   * - west
     - ``pb_``
     - 76
     - M4, spread from 24 um to 132 um above the core origin (about 1.4 um
       apart), notifications and releases as two groups
   * - east
     - ``eg_``
     - 69
     - M4, in the same band as the west (about 1.5 um apart), as four groups
       (``eg_act``, ``eg_req``, ``eg_rsp``, ``eg_reset``)
   * - north
     - ``s_axi_``
     - 114
     - M5, in port order, centred on the widest stretch of the edge free of
       macros
   * - south
     - none
     - 21
     - M5, clock, resets, ``clk_axi_en`` and ``scan_en`` near the centre, and
       each ``scan_in[k]``, ``scan_out[k]`` pair near the middle of strip k

The west and east band ends at 132 um, below the revision-B north edge at
156 um, and the two revisions share the west and east coordinates. The south
pins do not move either, and the north pins keep their order on the lowered
edge.

M7 reservation
~~~~~~~~~~~~~~

M7 is vertical with a pitch of 0.064 um. One track in three over the whole die
is kept for the packet-buffer-to-egress buses that cross the block. Inside the
block the flow puts a routing blockage on every third track (tracks 0, 3, 6
and so on, track k at 0.016 + 0.064k um from the die origin) from the south
edge to the north edge, so the block's own wires use the other two. The
abstract shows the chip router the opposite picture: the reserved tracks are
left open from edge to edge and the other two tracks in three are obstructed
over the whole die. An abstract that copied the flow's blockages as
obstructions would close exactly the tracks that the buses need and hide the
block's own M7 wires. Over a die 239.33 um wide that is 1,247 of 3,740 tracks,
which leaves 2,493 for the block's signals. Counting the vertical layers M3,
M5 and M7 together (27.8, 20.8 and 15.6 tracks per um), the reservation takes
5.2 of 64.2 tracks per um, or 8%. Over the macros M1 to M4 are blocked, so
only M5 and M7 cross them, and there the reservation takes 14% of the vertical
tracks before the M5 straps. The congestion will show first on the routes
between the banks. The reserved tracks are vertical, and in revision B they
keep their positions and only get shorter.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - layer
     - use
   * - M1, M2
     - rails along the rows
   * - M5
     - straps 0.12 um wide at 5.4 um pitch, over the core and over the macros,
       joined to the macros' M4 rails
   * - M6
     - straps 0.288 um wide at 5.4 um pitch
   * - M7
     - no straps, only single via stacks from M6 to M8 on unreserved tracks,
       one every 1.08 um along each M6 strap
   * - M8
     - 0.8 um straps at 5.4 um pitch, one over each M6 strap of its net
   * - M9
     - 1.6 um straps at 10.8 um pitch, the block's supply pins

The static IR drop limit is 2.5% per rail for this level. Sign-off judges it at
the typical corner, where that is 17.5 mV of 0.7 V. Macro power is estimated
at 5 mW for each 256x256 macro and 2 mW for each other macro, 2 x 5 + 16 x 2
= 42 mW at GROUPS = 512. At 0.7 V that is 7.1 mA for a bitmap macro, 2.9 mA
for each other macro and 60 mA for all 18.
The standard-cell current comes from the power run on the sustained workload.
Both macro figures are estimates.

The current reaches the rows from the M9 pins through M8, the M6-M8 stacks,
M6 and M5. With M8 over every other M6 strap and a stack every 2.16 um, the
second pass dropped 2.52% on VDD, most of it in the single stacks that fed the
north-west register files. With M8 over every M6 strap and a stack every
1.08 um, four times the cuts, the trial build at c5c091d dropped 1.44% on VDD
and 1.19% on VSS at the same power (``runs/closure_trial.rst``). The lowest
nodes are now on the register files' own rails, which reach M5 through the
one or two straps that cross each 8.36 um macro. That leaves about 1 point of
the 2.5% limit for revision B, whose core is 21.6 um lower with the same
current, and for the chip's own grid above the block.

Clock tree
~~~~~~~~~~

The clock tree is rooted at the south ``clk`` pin. The macros' clock pins are
put on the register tree rather than a separate macro tree, and the
``clk_axi`` gate sits beside the AXI logic to keep its branch short.

Every macro input needs 50 ps of hold at every corner, and a register next to
a macro gives about 30 ps of clock-to-output at the fast corner. Clocked with
the registers, 772 macro inputs missed hold in mode ``func`` before repair
(19.9 ns in all, trial build at c5c091d), and the second pass spent about a
thousand hold buffers on them. The macros are therefore clocked two tree
levels ahead of the registers (``MACRO_CLOCK_LEAD_LEVELS``), which also gives
the paths out of the macros that much more time. The record and descriptor
banks are the exception and stay at register depth, because their address and
enables come late from the bank arbitration: two levels early, those paths
lost 75 ps of setup. With this split 221 macro inputs missed hold before repair
(4.8 ns in all). Cells are
LVT, with SLVT for at most 32% of cells where timing needs it.

Hand-off views
--------------

Each revision is delivered as an abstract (LEF), timing models and a pin file,
with its SPEF, SDC and netlist (``doc/integration.rst``, Hand-off views).
``make views`` builds them from the routed database. Before delivery each is
checked by a script that reads the view itself (``make views-check``), and
the check must reject damaged copies (``make views-check-bad``). The fixed
edges of the two revisions are compared on their final databases by ``make
fixed-edge-check``: every west, east and south pin equal in position, layer
and shape, the north pins in the same order, and the same reserved M7 tracks.
It must reject a copy of revision B with one pin moved by one track (``make
fixed-edge-check-bad``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - confirms
   * - outline and pins
     - The LEF outline is the revision's die, and every port is a pin at the
       layer and coordinates of the pin plan. West, east and south pins are
       identical in both revisions, and the north pins keep their order.
   * - M7 tracks
     - Read from the LEF, every reserved M7 track (every third, at the
       positions given under `M7 reservation`_) is free of obstructions and
       pins from the south edge to the north edge of the revision, and each of
       the other two tracks in three is covered by an M7 obstruction over the
       same height. An abstract with the obstructions on the reserved tracks
       must fail.

Estimates
---------

The macro clock-to-output and setup (typical-only view) and the macro power
are estimates, and so is every timing and power figure that rests on them.
The standard-cell area, the cell counts and the outline are measured (runs
``groups_sizing`` and ``first_pass``).

Functional ECO 1
----------------

The change below is now part of the RTL, and both revisions are laid out from
it. The ECO stage, its patch and its sign-off configurations built the two ECO
levels of release 1.2 on the release 1.1 databases, and they run at commit
ffffdf6. They are outside the build and CI.

Release 1.1 is signed off on everything but the copy rate of
``+test=fanout256 +seed=4``. In its empty_polls window the scheduler asks for
32 empty interfaces whose sentinel words lie in descriptor bank 0 while a run
of copies links into that bank. The transmit read the sentinel word for every
one of those requests, so the bank's link queue filled and the copy waited,
at 1,039.5 cycles per 1,000 copies (review R8-10). The ECO stops those reads.
The old_heads window of the same run, in which the transmit reads linked words
of bank 0 that were written before the run (review R8-9, 1,011.0), is not
changed by it and stays listed.

The frozen RTL, testbench and flow stay as they are and still build release
1.1. Every RTL, testbench and model change is in one patch,
``eco/eco1_empty_interface.patch``, which make applies to a copy of the
sources (``mk/eco1.mk``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``make eco1``
     - copies ``rtl/``, ``tb/``, ``model/``, ``mk/sim.mk``, ``mk/model.mk``,
       ``design.json``, the limits and ``doc/interface.rst`` to
       ``build/eco1/``, applies the patch without fuzz, and writes
       ``build/eco1/hessle_mre_eco1.json``, the design file for sign-off with
       every path relative to the project root. The copy is made again when
       the patch or a copied file changes in content.
   * - ``make eco1-regress``, ``make eco1-probes``
     - ``make -f mk/sim.mk regress`` and ``probes`` of the copy
   * - ``make eco1-model``
     - ``make -f mk/model.mk model`` in the copy

``ECO1_RTL_FILES`` in ``mk/eco1.mk`` lists the patched RTL for synthesis.
The copy's own ``design.json`` serves ``make -f build/eco1/mk/sim.mk``.

Logic
~~~~~

In release 1.1 the head stage reads the descriptor word of every exhausted
head, and the interface stage uses the word only if the successor bit is
set. For an empty interface the word is never used, but the read takes the
bank for a cycle and a queued link waits.

The ECO lets the head stage read the bank only while the non-empty flag of
the request's interface is set. These are the 256 flags that the interface
state already keeps for ``eg_act`` (``g_nonempty`` in
``mre_interface_state``). The copy sets the flag of an interface in the cycle
in which it sets the successor bit of that interface's tail, and only a
transmit that sends the last packet of the queue with no successor clears
it, a set in the same cycle winning. A flag that is clear at the head stage
therefore means that no copy has linked behind the head before this cycle. A
copy that links behind it in the same cycle leaves its word in the bank's
link queue, where the interface stage finds it through the existing forward,
so that word is never wanted from the macro. While the last packet of an
interface is still in the two stages ahead, its flag is still set and the
bank is read once for nothing. That costs one bank cycle and nothing else.

The flag is selected by the head stage's interface register, so the lookup is
256 to 1 from flip-flops and runs beside the head read. It meets the path
from the head macro only in the AND in front of each bank's grant. The
old_heads trials looked up the successor bit of the head descriptor instead,
which puts a 1,024-bit selection behind the head macro (review ECO1-1).

A read that the flag stops leaves the bank to its queue and pool. Each bank
therefore keeps two terms apart. ``read_here`` is a request for a word of the
bank, and it loads the address register of the forward compare as before.
``transmit_here`` is the macro read, and it now needs the flag as well. In a
cycle with ``read_here`` alone the queue may write its oldest link, and that
entry leaves the queue one cycle after the write, so the forward compare of
the next cycle still sees it. A bank that read at the transmit address while
the queue popped a waiting link would lose the link (review ECO1-2).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - change
   * - ``mre_interface_state``
     - a second lookup of the flags, ``nonempty_head`` selected by
       ``nonempty_head_interface``
   * - ``mre_transmit``
     - drives ``nonempty_head_interface`` from ``head_interface`` and the new
       ``descriptor_read_memory`` from ``nonempty_head``
   * - ``mre_descriptor_store``
     - takes ``read_memory``, splits ``read_here`` from ``transmit_here`` in
       each bank and loads ``read_address_q`` on ``read_here``
   * - ``mre_queues``
     - connects the new signals

The ports give the same responses in the same order and with the same timing,
the transmit latency stays at 5 cycles, and every other memory access is as
in release 1.1. The change adds no flip-flop, clock gate or scan cell.

Testbench
~~~~~~~~~

Sign-off allows twelve runs, and the bench has twelve. Several tests share a
run (``+test=latency,reset_axi +seed=2,12``, ``+test=drops,backpressure,exhaust
+seed=7,9,8`` and ``+test=config,fanout1 +seed=10,3``), the old_heads window
has a run of its own (``+test=old_heads +seed=4``), and so have the visit
cases (``+test=visits +seed=13``) and the readies at a core reset
(``+test=reset_edge +seed=14``). Each test of a run starts from a fresh bench
and both resets, and latency still gives 11 and 5 cycles. Config, reset_core
and reset_axi read back group settings, and they fail after another test of
the same run has configured groups, so none of them can go second.
``+test=fanout256 +seed=4`` keeps its windows and the empty_polls and
dead_links phases, and passes.

The dead_links phase (review R8-4) needs descriptor bank 0 held while a freed
descriptor is taken again and linked behind, with its dead link still queued.
It used requests for empty interfaces, which no longer read the bank. The
phase now gives 59 of the 64 interfaces with sentinels in bank 0 a batch while
the bank is idle, so that requests for them read old words of bank 0. One
visit then links into the sentinels of the other five. The first link waits
at the head of the bank's queue, and each of the four others is asked for in
the cycle after its link, which frees its sentinel with the link dead in the
queue. The old words keep the bank busy, and copies to one interface
elsewhere take the four sentinels again and link behind them. The frees of
the old words reach the bank's recycle FIFO too, and only one of them may come
ahead of the four, so the requests are timed to the copies of the visit. The
phase runs three trials at neighbouring offsets, which keeps the case in
reach if the copy latency moves by a cycle.

The probes changed with it. The empty_polls case is confirmed when at least
48 of the window's 96 requests for empty interfaces ask bank 0 for a word
while links to the bank are queued, and the probe prints how many of them
read the macro. A new check, ``same_cycle_link``, follows every read that
leaves the macro alone. When its interface stage finds a successor, the word
must come from a queued link, and the probe reports an error otherwise. A
scratch copy that loads the forward's address register on macro reads only
fails it in the dead_links phase (``descriptor 4 followed without a read of
its bank or a queued link``).

Results
~~~~~~~

The patched copy was run with ``make eco1-regress`` and ``make eco1-probes``
(patch of commit 9f02be1), and the frozen sources with ``make -f mk/sim.mk
regress`` and ``probes`` at a3851ec.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen sources
     - patched copy
   * - empty_polls window (copies, cycles per 1,000)
     - 1,039.5
     - 1,000.0
   * - old_heads window
     - 1,011.0, in ``+test=fanout256 +seed=4``
     - 1,011.0, in ``+test=old_heads +seed=4``
   * - failing runs
     - fanout256 (R8-9, R8-10), bank (R8-8, arrival_tails at 1,670.0)
     - old_heads (R8-9), bank (R8-8, arrival_tails at 1,670.0)
   * - 32 workload seeds, worst copy, transmit and arrival figures
     - 1,000.0, 1,000.0, 1,004.6
     - 1,000.0, 1,000.0, 1,004.6
   * - arrival and transmit latency
     - 11 and 5 cycles
     - 11 and 5 cycles
   * - probe cases
     - every case confirmed
     - every case confirmed, ``same_cycle_link`` in 4 of 548 reads without
       the macro, probe shadow without errors

Coverage and mutants were measured as for release 1.1, on a scratch copy of
the patched sources without the old_heads run and with the arrival_tails
window kept out of the arrival figure (``signoff run --only
bench,coverage,mutants -j 3``). The bench passed every run, the runs reached
99.56% of the lines (1,370 of 1,376) and 99.16% of the branches (588 of 593),
and 30 of 30 and 20 of 20 mutants were caught. A patch that forces the bank
read on again, ``eco/faults/bank_read_on.patch``, is the ECO's own fault.
Applied to the patched copy it brings the empty_polls window back to 1,039.5,
so ``+test=fanout256 +seed=4`` fails.

Timing before layout
~~~~~~~~~~~~~~~~~~~~

The patched copy is synthesized with the frozen synthesis settings
(``make REVISION=a ECO=eco1 build/hessle_mre_eco1/1_synth.v``), and both ECO
levels take that one netlist. Before the committed run its difference was
applied to a copy of revision A's final database and the changed paths were
timed on extracted parasitics (``runs/eco1_timing.rst``, trial
``eco1_trial``). The read decision's form is the one the plan gives: the
non-empty flag of the request's interface, 256 to 1 from the head stage's
interface register, with no new flip-flop (review ECO1-1). The successor-map
form of the old_heads trials was not synthesized again.

Copied as synthesized, without buffers, every changed endpoint missed by 0.87
to 1.18 ns at SS. The cause was load, not depth: the select hangs 123 loads on
each bit of ``head_interface`` (1,052 ps slew), and the ten gates of the
select take 30 to 45 ps each. Buffering and sizing the new logic on placement
estimates before it is legalized took the worst changed path from -1,334.5 ps
to +21.1 ps. The worst path is then revision A's own bank grant loop, from
``read_bank_q`` through the bank select to the descriptor macros' address and
enable, with the ECO's AND of the flag at its end. The flag arrives early and
is not on it. No form with a register was needed, so the scan chains and the
clock tree stay as they are.

Physical change
~~~~~~~~~~~~~~~

``make REVISION=a ECO=eco1 gds`` and ``make REVISION=b ECO=eco1 gds`` run the
ECO stage on each revision's final database (``flow/eco1.mk``,
``flow/eco1_stages.mk``). Revision B's base is its database after the hold
pass. Each level has its own build folder, ``build/hessle_mre_eco1/`` and
``build/hessle_mre_b_eco1/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - does
   * - difference (``flow/eco_diff.py``)
     - matches the patched netlist's nets to the routed netlist's by
       simulation signatures, with registers, macros and ports as cut points,
       checks each candidate pair structurally to eight levels, and lists the
       changed endpoints, the gates beyond the matched frontier that it adds,
       and the gates that the change leaves without a load, which it removes
       (``runs/eco_diff.rst``, review ECO1-2)
   * - apply (``flow/eco_apply.py``)
     - removes and adds those gates in the database, new gates at the centroid
       of their pins, names prefixed ``eco1_``
   * - route (``flow/eco1_route.py``)
     - buffers and sizes the new logic on placement estimates with every net
       that the change left alone held; legalizes with every base cell locked
       except those that sizing made wider, on revision B with two free sites
       kept on each side of each new cell (``ECO_PADDING_SITES``): without
       them its route kept 394 violations, mostly on M2, in the channels
       between the north macros where the new cells stood packed (run
       ``eco1_b_route``), and with them 310, which the repair stage's route
       cleared (run ``eco1_b_padding``); stops if any other base cell
       moved; destroys the wires of the touched nets and reroutes them
       incrementally; gives any net left without wires guides of its own over
       the gcells of its pins and routes again (``flow/eco_guides.tcl``), and
       stops if one stays open
   * - extract, repair (``flow/eco1_repair.tcl``)
     - parasitics extracted after the change; SLVT swaps on paths under 15 ps
       of setup margin, sizing if setup is negative, buffers for slew and for
       hold with a 12 ps margin; new and resized cells legalized with the
       rest locked, their nets rerouted, open nets given guides as above
   * - route fix, final, GDS
     - the nets of any router marker are routed again, fill and power
       connections redone, the final database, netlist and GDS written as for
       the base
   * - ``eco-report``, ``eco-picture``
     - cells added, removed, resized, threshold-swapped and moved and nets
       rerouted against the base (``scripts/eco_report.py``), and the routed
       layout with the new cells marked (``flow/eco_picture.py``)
   * - ``eco-frozen``
     - writes the ``[frozen]`` table of the level's configuration
       (``signoff/hessle_mre[_b]_eco1.frozen.toml``) from the change list and
       the report: ports, pins, pin order, outline and placement kept against
       the base, with each removed gate and each moved cell listed.
       ``make eco-frozen-check`` fails when the committed table differs from
       the one the build gives.

Each level's configuration holds the locked limits, ``files.synth`` at the
patched synthesis, the patched copy's design file, and four goals on the size
of the change. They were set from revision A's trial before the committed run:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 900
     - the difference adds 523 gates on revision A; the trial added 630
       cells in all with buffers and hold repair. Revision B's paths are
       tighter, so more room is left than A needs
   * - ``cells_removed``
     - at most 160
     - the difference removes 154 gates on revision A and 129 on B, and
       nothing else may be removed (repair runs without buffer removal)
   * - ``cells_moved``
     - at most 40
     - only base cells that sizing made wider may move, and the trial moved 17
   * - ``nets_rerouted``
     - at most 2,500
     - the trial rerouted 1,776 nets: those of the new and resized cells, and
       the nets that repair changed

The figures of the committed runs are in ``runs/eco1.rst``.
