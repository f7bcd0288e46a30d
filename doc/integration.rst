Hessle-MRE integration notes
============================

Hessle-MRE sits between the packet buffer on its west edge and the egress
scheduler on its east edge, with its AXI4-Lite configuration port on the north
edge and clock, resets and scan on the south edge. The chip carries eight of
them, one per 400GbE egress port. The ports and registers are specified in
``doc/interface.rst`` and the build in ``doc/plan.rst``. These notes cover what
the chip has to provide around the block.

Clocks
------

The block takes one clock, ``clk`` at 900 MHz (1.111 ns), on the south edge.
The 450 MHz AXI clock is made inside the block by a clock gate on ``clk``
whose enable is the south input ``clk_axi_en``. The chip's clock controller
must drive ``clk_axi_en`` high in alternate ``clk`` cycles, and the gate then
passes one ``clk`` pulse in two. The AXI master on the north must be clocked
by the same gated clock, with the same phase, so that both ends agree on
which core edges are AXI edges. ``clk_axi_en`` is constrained as a synchronous
input that arrives within 400 ps of the mean clock arrival, as from a register
in the clock controller next to the south edge.

Inside the block, a path between ``clk`` and ``clk_axi`` is timed as a
single-cycle path on ``clk``, and the block works with either phase. What the
phase decides is the timing of the north port, which has a budget of 1.0 ns on
each side of a 2.222 ns AXI cycle. If the master's clock rises on the other
``clk`` edges, a transfer has one core period (1.111 ns) between the two ends
instead of two. The north port budgets then no longer fit, and transfers can
be captured wrongly. If ``clk_axi_en`` is held high, ``clk_axi`` runs at
900 MHz, for which the AXI logic is not timed. If it is held low, the AXI side
stops, and ``rst_axi_n`` has no effect because its synchronizer is clocked by
``clk_axi``. Traffic on the west and east ports does not depend on
``clk_axi``.

Resets
------

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI domain. Both are
asynchronous and active low. Each passes a two-flop synchronizer in the clock
of its domain and acts two edges of that clock after the pin changes, on
assertion and on release. Hold each reset low for at least four edges of its
clock with the clocks running. For ``rst_axi_n`` that is four ``clk_axi``
edges, eight ``clk`` cycles, with ``clk_axi_en`` toggling. Both pins are
constrained with a maximum delay of one core period from the pin to the first
synchronizer stage.

After ``rst_n`` rises the core initializes its memories. This takes at most
140 ``clk`` cycles (about 130 as built), after which ``STATUS.READY`` reads 1.
Until then ``pb_ntf_ready`` and ``eg_req_ready`` are low and ``eg_reset`` is
high. A core reset clears ``CONTROL.ENGINE_ENABLE`` and the group enables but
keeps the fan-out rows, fan-out counts and weights. After a core reset,
software waits for ``STATUS.READY``, enables the groups it wants (and commits
any rows that changed), and then sets ``CONTROL.ENGINE_ENABLE``. Only then
does ``pb_ntf_ready`` rise. The rows, counts and weights are unknown after
power-up and must be written before the first group is enabled.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` alone
     - Discards the queued packets, handles and descriptors, the release
       queue and the counters, and raises ``eg_reset`` until the
       initialization has finished. The AXI side keeps working. An access that
       needs the core completes with SLVERR while the core is in reset, and
       the group registers answer SLVERR until ``STATUS.READY`` is 1.
   * - ``rst_axi_n`` alone
     - Returns the AXI slave to idle and does not disturb traffic. An access
       that the core had already taken completes there, and its response is
       dropped, so the master must not wait for it.
   * - both
     - Both domains start again. ``ID`` can be read as soon as the AXI side
       is out of reset, and the rest behaves as after ``rst_n`` alone.

The first access after either reset ends is served normally.

Buffers in flight at a core reset
---------------------------------

A core reset drops the packets that the engine holds without releasing their
buffer pointers on ``pb_rel``. The packet buffer must reclaim those buffers
itself, for example the buffers that it announced and has not seen released.

The egress scheduler learns of a core reset from ``eg_reset`` on the east
link. It is high from the edge at which the core reset takes effect until the
initialization has finished, and ``eg_req_ready``, ``eg_rsp_valid`` and
``eg_act_valid`` stay low meanwhile. A request that the engine accepted before
``eg_reset`` rose has been answered by then or will never be answered. The
scheduler must therefore drop its outstanding requests and clear every
interface it tracks as set when it sees ``eg_reset`` high, because the reset
has emptied every interface queue. After ``eg_reset`` falls, each interface is
set again by its next ``eg_act``, and no request is spent on an interface
that the reset emptied. The scheduler must track each interface by set and
clear, as the interface specification describes (Transmit), including the
order of a clear and a set in one cycle.

Release back-pressure
---------------------

Pointers to release wait in a queue of ``RELEASE_DEPTH`` entries and leave on
``pb_rel`` one per cycle while ``pb_rel_ready`` is high. When the free entries
fall to ``RELEASE_RESERVE``, the engine lowers ``pb_ntf_ready`` and
``eg_req_ready``. Both figures are in the interface specification (Release).
The reserve covers the releases that requests and notifications already
accepted can still push, from both pipelines at up to two a cycle, and no
pointer is lost.

The packet buffer may hold ``pb_rel_ready`` low for any time. Traffic then
stops on both the west and the east links and resumes once releases drain. A
long hold on ``pb_rel_ready`` therefore stalls the egress scheduler too.

Port timing
-----------

The budgets count from the mean arrival of the block's clock at its
registers. The outside takes the delay in the table, and the block keeps the
rest of the period less the 33 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - ports
     - clock
     - outside, in
     - outside, out
     - left inside, in / out
   * - ``pb_*`` (west)
     - ``clk``
     - 400 ps
     - 420 ps
     - 678 / 658 ps
   * - ``eg_*`` (east)
     - ``clk``
     - 580 ps
     - 560 ps
     - 498 / 518 ps
   * - ``s_axi_*`` (north)
     - ``clk_axi``
     - 1.0 ns
     - 1.0 ns
     - 1,189 / 1,189 ps
   * - ``clk_axi_en`` (south)
     - ``clk``
     - 400 ps
     -
     - 678 ps

Hold is checked with an outside delay of 0 ps and 8 ps of hold uncertainty.
The east budgets leave more time outside because the scheduler sits beyond
the chip's bus trunk.

Pins and outlines
-----------------

The packet buffer connects on the west edge, the egress scheduler on the east,
AXI4-Lite on the north, and clock, resets and scan on the south. Signals route
on M1 to M7, and one vertical M7 track in three over the whole block is left
free for the chip's packet-buffer-to-egress buses. The block's supply pins are
its M9 straps.

Two revisions are delivered, each with its abstract, timing models and pin
file. Revision B lowers the north edge by about 16 um to make room for the
egress shaper's queue memory. West, east and south pins keep their exact
coordinates and layers in both revisions, because the west and east pins all
lie below the revision-B north edge. The north pins keep their order on the
lowered edge. The M7 reservation holds over both outlines.

The static IR drop of 2.5% per rail is the block's share alone, measured from
its M9 straps. The drop in the chip's grid down to those straps adds to it.

Scan
----

The block has full scan in eight chains. ``scan_in[k]`` and ``scan_out[k]``
sit side by side on the south edge below strip k of eight vertical strips, so
the chip's test wiring can run straight down. To shift, hold ``scan_en`` high
and clock ``clk`` at up to 100 MHz. ``scan_en`` opens the clock gates,
including the ``clk_axi`` gate, and ``clk_axi_en`` does not matter during
shift. The scan ports have 2 ns outside on each side of the 10 ns shift cycle.
In functional operation ``scan_en`` must be held at 0. The chain lengths come
from the stitching of the chains by position, which is not done yet.
