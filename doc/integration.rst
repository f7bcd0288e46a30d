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

Scan
----

The block has full scan in eight chains, six of 1,376 flip-flops (chains 0
to 5) and two of 1,377 (chains 6 and 7), 11,010 in all. The
flip-flops are cut into eight strips of equal count from west to east, and
chain k takes strip k, with the flip-flops of one clock branch (the clock root
or one clock gate) following each other. ``scan_in[k]`` and ``scan_out[k]``
sit side by side on the south edge near the middle of the k-th eighth of the
core width, so the chip's test wiring can run straight down. Both revisions
have the same chains, flip-flop for flip-flop.

The scan flip-flops (``SDFH``) have only an inverted output, and each one
drives the next scan input from it, so a bit is inverted at every flip-flop.
A bit shifted in at ``scan_in[k]`` therefore arrives at ``scan_out[k]`` as it
went in on chains 0 to 5 (even length) and inverted on chains 6 and 7 (odd
length).

To shift, hold ``scan_en`` high and clock ``clk`` at up to 100 MHz.
``scan_en`` opens the clock gates, including the ``clk_axi`` gate, and
``clk_axi_en`` does not matter during shift. The scan ports have 2 ns outside
on each side of the 10 ns shift cycle. In functional operation ``scan_en``
must be held at 0.

Hand-off views
--------------

Each revision is handed over as the views below, built from its routed
database by ``make views`` into ``build/hessle_mre/views/`` (revision B:
``make views REVISION=b BUILD_DIR=build/hessle_mre_b``). The small text views
are also kept in the repository under ``views/a/`` and ``views/b/`` by
``make views-commit``, and sign-off compares those copies with a fresh build.
Every text view starts with a comment line that names the script and the
database it came from. ``manifest.txt`` in the same folder lists each file
with its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - contents
     - made by
   * - ``6_final.gds`` (in the build folder)
     - the layout, the flow's own stream of the final database
     - ``flow/stream_gds.py``
   * - ``hessle_mre.lef``
     - abstract: outline, pins with their antenna areas, obstructions,
       supply straps
     - ``flow/abstract.py``
   * - ``hessle_mre_pins.csv``
     - one line per signal pin: name, direction, edge, layer, position along
       the edge and the pin rectangle, in um from the die's lower-left corner
     - ``flow/abstract.py``
   * - ``hessle_mre_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
       with late and early clock-to-output and the block's design rules
     - ``flow/timing_model.py``
   * - ``hessle_mre_slow_early.lib``, ``_typical_early.lib``,
       ``_fast_early.lib``
     - the same models with the early clock-to-output alone, for tools that
       read a separate library for min analysis
     - ``flow/timing_model.py``
   * - ``hessle_mre_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed database
     - ``flow/extract.tcl``
   * - ``hessle_mre_func.sdc``, ``hessle_mre_shift.sdc``
     - the block's constraints of each mode, self-contained
     - ``flow/mode_sdc.tcl``
   * - ``hessle_mre.v``
     - the final netlist, a copy of ``6_final.v``
     - ``flow/finish.tcl``

The kit has one set of extraction rules (``rcx_patterns.rules``) and no
corner variants of it. The three SPEF files are therefore one extraction
under three names, and they are identical. The timing models read that same
extraction, so the corners differ in their cells only.

``make views-check`` reads the abstract with OpenDB's LEF reader, and the pin
file and the six models with a small Liberty reader, and compares them with
the routed database: every port with its direction, layer and rectangle, the
obstructions below, supply pins on M9, ``clk`` as a clock pin, an arc at
every port that a cell reads or drives, and clock-to-output delays that fall
from slow to typical to fast at every output. It also walks every wire, via
and supply stack of the database to confirm that none lies in an M7 lane that
the abstract leaves open. For the models it first runs
``scripts/view_reference.py`` at each corner, one corner a session, which
reports with OpenSTA the early and late arrival at every eighth output (17
of 135) on the routed database with 1.44 fF on every output, and reads the
port nets' capacitance and the kit's limits at the port cells. The check then
holds every output to one late and one early arc, the early arc no later
than the late one at any load, the sampled arcs to OpenSTA's arrivals within
0.5 ps, every input that a register reads to a setup and a hold arc, every
pin capacitance, ``max_transition`` and ``max_capacitance`` to the
database, and each early model to its model. Every antenna figure of the
abstract is compared with the database, the gate areas against the kit's
cell netlists. ``make views-check-bad`` runs the same check on damaged copies
(``tests/cases/views_bad.json``: a pin one track off, a reserved M7 track
closed over 10 um, a pin missing from the fast model, a pin given the wrong
layer in the pin file, a supply wire put on a reserved track in the
database, an early arc moved 40 ps later than the late one, an output
without its early arc, and a gate area ten times too large) and passes only
when each damage is reported.

Abstract
~~~~~~~~

The macro is ``CLASS BLOCK`` with ``ORIGIN 0 0`` at the die's lower-left
corner, and its ``SIZE`` is the die. West and east pins are M4 rectangles of
0.4 x 0.024 um on the die edge, north and south pins M5 rectangles of
0.024 x 0.4 um. M1 to M6 are obstructed over the whole die except a notch
around each pin, one layer spacing wider than the pin on its three inner
sides, so the chip's router reaches a pin along its own track. M8 carries the
block's supply straps, which are listed as M8 obstructions, and ``VDD`` and
``VSS`` are pins on their M9 straps (1.6 um wide, running the height of the
core). The chip joins its own M9 mesh to those straps.

Antenna areas
~~~~~~~~~~~~~

Every input pin of the abstract has an ``ANTENNAGATEAREA`` and every output
pin an ``ANTENNADIFFAREA``, in um2 and for all layers. The kit has no antenna
rules to go with them. Its technology and cell LEFs have no antenna
statements, its KLayout deck (``drc/asap7.lydrc``) has no antenna check, the
platform's OpenLane setup states that ASAP7 has no antenna rules and no diode
cells, and the flow's own ``check_antennas`` finds nothing for that reason.
The design rule manual in ``/opt/pdk/asap7/docs`` could not be searched on
this machine, which has no PDF text tool, so an antenna rule printed only
there is not applied. The areas are therefore derived from what the kit does
give, the layouts of its cells (``gds/`` of the platform) and their netlists
(``/opt/pdk/asap7/netlist``).

``flow/abstract.py`` follows each port's net in the routed database to the
cell pins on it and measures those cells' layouts with ``flow/cell_antenna.py``:

* The gate area of a cell input is the gate poly (layer 7, less the gate
  cuts on layer 10) over active (layer 11) that the pin's M1 reaches through
  V0 and the gate contacts (LIG, layer 16). It equals w x l of the netlist's
  transistors on that pin, for example 2 x 54 nm x 20 nm for ``BUFx2``.
* The diffusion area of a cell output is the active area between gates that
  the pin's M1 reaches through V0 and the source-drain contacts (LISD,
  layer 17).

A block pin carries the sum over the cell pins on its net. As built in run
``views_models`` the figures are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - cell pin on the net
     - area
     - block pins
   * - ``BUFx2_ASAP7_75t_L`` A (input buffer)
     - gate 0.002160 um2
     - 118 inputs
   * - ``HB4xp67_ASAP7_75t_L`` A (hold buffer)
     - gate 0.004320 um2
     - 21 inputs
   * - ``BUFx12_ASAP7_75t_L`` A
     - gate 0.006480 um2
     - ``scan_en``; ``clk`` has two, 0.012960 um2
   * - none
     - gate 0
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, which no cell reads
   * - ``BUFx2_ASAP7_75t_L`` Y (output buffer)
     - diffusion 0.005508 um2
     - all 135 outputs

The chip's antenna check must bring its own rules, since none come with the
kit. The abstract gives no partial metal or cut areas of the block's own
wiring on the port nets (``ANTENNAPARTIALMETALAREA`` and the like) and no
oxide model, so a rule that counts metal on the block's side of a pin cannot
be checked from it.

M7 tracks for the chip's buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 is vertical, with track k at 0.016 + 0.064k um from the die's west edge.
Every third track (k = 0, 3, 6, and so on) is kept free for the chip's
packet-buffer-to-egress buses from the south edge to the north edge. Inside
the block those tracks carry a routing blockage, and no block wire or via
uses them. The abstract shows the opposite picture: each reserved track is
open from edge to edge, and each of the block's own tracks is obstructed by a
rectangle of exactly its 0.032 um wire over the height of the die. Over
revision A's die of 239.328 um that is 1,247 open tracks of 3,740. Revision B
keeps the track positions and only shortens them.

The block's two tracks between two lanes are written as two rectangles, not
one. A single rectangle over both would be 0.096 um wide, and the kit's M7
spacing table asks 0.072 um from any shape wider than 0.033 um, where a bus
wire on a reserved track is 0.032 um away. The 1.0 abstract was written that
way, and the detailed router found every bus wire in violation
(``runs/lane_trial.rst``). The block's real wires are single tracks of
0.032 um, so the bus wire keeps its spacing to them.

The lanes line up with the chip's M7 tracks when the chip's tracks have the
block's pitch and the block is placed on them. The platform's
``make_tracks.tcl`` makes M7 tracks at 0.016 um + 0.064 um k from the chip's
origin, the block's own grid, so the block must be placed (R0) with its
origin x at a multiple of 0.064 um. M7 wires in this kit must lie on tracks
(``RIGHTWAYONGRIDONLY``), so a block placed half a pitch off puts every chip
track on the edge of an obstruction and leaves no lane usable. The placement
in y is free.

OpenROAD's global router (release 26Q2 is installed) gives the lanes no
capacity, whatever the M7 obstruction looks like, so the buses cannot be left
to it. For a ``CLASS BLOCK`` master it widens every obstruction rectangle
across the layer by the layer's largest spacing (0.072 um on M7), which closes
the lanes, and it copies the block's M6 obstruction onto M7 when M7 is the top
routing layer, or the overlap of M6 and M8 when M8 is routed too. Each of the
two closes M7 over the block on its own. Routing blockages on the block's tracks
in the chip's own database would not help either, because the copy of M6
still closes M7, and an abstract without its M6 or M7 obstructions would hide
the block's wires from every other tool. The 1.0 abstract and the
present one give the same overflow (27,336 on M7 for the 64 nets of the
trial). The chip must give the bus nets route guides along the reserved
tracks instead: for each net, one M7 guide over the global-routing cell
column that holds its track, from its south pin to its north pin, read with
``read_guides`` in place of the global router's guides for those nets. The
detailed router then keeps each bus on its track. The global route of the
rest of the chip can run as usual, but with ``-allow_congestion``, and its
overflow must be read without the bus nets, which it reports over the block.

``make lane-trial`` (``REVISION=b`` for revision B) shows this on the
committed abstract. It builds a chip database as wide as the block, so that no
net can go round it, with the block placed at (0, 10 um) and 64 two-pin nets
from M7 pins below the south edge to M7 pins above the north edge on
consecutive reserved tracks. It runs ``global_route`` for its figures, gives
the guides above, runs ``detailed_route`` and passes when the detailed router
reports no violation, every net reaches from pin to pin and every M7 segment
over the block lies on a reserved track. The global router's overflow is
printed but not judged. ``make lane-trial-bad`` runs it on the 1.0 abstract
of revision A and passes only when the trial reports the detailed router's
violations. Other routers were not tried.

Timing models
~~~~~~~~~~~~~

Each corner has a model, ``hessle_mre_<corner>.lib`` with the library
``hessle_mre_<corner>`` and the cell ``hessle_mre``, and an early model,
``hessle_mre_<corner>_early.lib`` with the library
``hessle_mre_<corner>_early``. ``flow/timing_model.py`` writes both in a
session that has only its own corner loaded, because with several corners
loaded the fast model took the slow corner's clock-to-output. The models are
written from ``flow/constraints/model.sdc``, which defines ``clk`` with a
propagated tree and holds ``scan_en`` at 0 (functional mode). It sets no
driving cell, load, port budget or derate, since those belong to the chip: a
driving cell on ``clk`` would add its delay into every arc, and the chip's
own derates apply to the model's arcs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - item
     - where
     - from
   * - late clock-to-output
     - a ``rising_edge`` arc from ``clk`` at every output, over the chip's
       load from 1.44 to 92.16 fF
     - the block's max analysis, with each load of the table set on every
       output
   * - early clock-to-output
     - a second ``rising_edge`` arc with ``min_delay_flag : true``, the same
       loads; in the early model the only one
     - the block's min analysis, the same loads
   * - setup and hold
     - scalar ``setup_rising`` and ``hold_rising`` arcs at every input that a
       register reads
     - OpenSTA's ``write_timing_model``
   * - clock tree
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``
     - ``write_timing_model``
   * - pin capacitance
     - every pin: the port net's wire and pin capacitance
     - ``write_timing_model``
   * - ``max_transition``
     - every input that a cell reads: 320 ps
     - the kit's limit at the cell pins on the port's net
   * - ``max_capacitance``
     - every output: 53.5 to 54.6 fF at SS, 83.8 to 84.7 fF at TT, 91.2 to
       92.0 fF at FF (revision A)
     - the load at which the output buffer's transition reaches the kit's
       320 ps, or its own limit if lower, less the block's own net

The chip's setup checks take the late arcs and its hold checks the early
ones. At the smallest load the early arc is 12.5 to 183.0 ps ahead of the
late one at SS, 8.7 to 127.6 ps at TT and 6.6 to 101.4 ps at FF (run
``views_models``, revision A). Outputs straight from a register through the
output buffer differ least, for example ``eg_act_valid`` at 398.6 and
412.3 ps at SS. Outputs behind logic differ most, for example
``eg_req_ready`` at 475.2 and 630.0 ps and ``pb_ntf_ready`` at 522.0 and
705.1 ps.

OpenSTA's ``write_timing_model`` keeps only the max analysis's arrival at an
output (its clocked-output search reads the max value alone), so it cannot
give an early arc. Its tables also put the chip's load on the output buffer
as a lump, which read up to 3.5 ps under the block's own late arrival at
1.44 fF and up to 11.7 ps under it at 92.16 fF in revision A, and 5.1 ps
under it at 1.44 fF on a scan output of revision B. Both clock-to-output
tables are therefore the block's own analysis, and the writer's tables are
only checked against them at the smallest load, within 20 ps.

A tool that honours ``min_delay_flag`` reads both arcs from the one model.
OpenSTA does not: it reads the flag as an ordinary arc and gives both arcs of
a pin the first arc's delays, so its min analysis would see the late figure.
With OpenSTA, read the pair for each corner::

    read_liberty -corner slow -max hessle_mre_slow.lib
    read_liberty -corner slow -min hessle_mre_slow_early.lib

In run ``views_models`` a top with one instance of the block, ``clk``
propagated and 1.44 fF on ``eg_act_valid``, gave a min and max arrival of
410.9 and 412.7 ps from the slow model alone in OpenSTA, and 397.5 and
412.7 ps from the pair.

Two more things must be known at the chip:

* ``clk_axi`` is made inside the block, and a model has no arcs to a clock
  whose source is not a port. The models therefore time the north port
  against ``clk``, with the ``clk_axi`` gate in the arcs. The chip must give
  the paths between the AXI master and the north port two ``clk`` periods for
  setup, with hold at the edge before (a multicycle path of 2), which is what
  the block's own ``clk_axi`` gives them.
* The setup and hold arcs of the inputs are single figures, the worst over
  the input's paths, and do not depend on the chip's input transition.

Parasitics come from the routed database, and the SRAMs have only a typical
view, so their arcs are the same in all three models.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's tree reaches the south ``clk`` pin, and the block's own tree adds
its insertion delay from there. The chip must balance its other sinks against
the figures below. They are the late arrival of the rising edge with the
sign-off derates and a BUFx4 driving ``clk``, from ``make clock-check`` on the
final database of each revision (runs ``closure_a`` and ``closure_b4``). The
last pass of ``closure_b4`` left ``closure_b2``'s tree as it was, and the
check gives the same figures on both.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 17 17 16 16

   * - clock
     - revision
     - corner
     - registers, mean
     - registers, skew
     - macros, mean
     - macros, skew
   * - ``clk``
     - A
     - slow
     - 346 ps
     - 91 ps
     - 323 ps
     - 86 ps
   * - ``clk``
     - A
     - fast
     - 209 ps
     - 51 ps
     - 197 ps
     - 49 ps
   * - ``clk_axi``
     - A
     - slow
     - 336 ps
     - 4 ps
     -
     -
   * - ``clk_axi``
     - A
     - fast
     - 202 ps
     - 4 ps
     -
     -
   * - ``clk``
     - B
     - slow
     - 333 ps
     - 61 ps
     - 307 ps
     - 86 ps
   * - ``clk``
     - B
     - fast
     - 203 ps
     - 45 ps
     - 189 ps
     - 46 ps
   * - ``clk_axi``
     - B
     - slow
     - 309 ps
     - 9 ps
     -
     -
   * - ``clk_axi``
     - B
     - fast
     - 188 ps
     - 7 ps
     -
     -

Ten of the eighteen macros are clocked two tree levels ahead of the
registers, which is why their mean is lower. The skew at the registers that
face the ports is what sign-off bounds: 32 ps at SS in revision A and 28 ps
in revision B against the limit of 56 ps.

The timing models carry the delay too, on their ``clk`` pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. Those figures have no
derate and no driving cell, so they read lower than the table.

``eg_reset``
~~~~~~~~~~~~

``eg_reset`` is an east output like the rest of the egress link, at the
south end of the east pins, and it must be wired to the egress scheduler. It
comes from one flip-flop through the port's output buffer, so it has a
clock-to-output arc in the models and the east budget of 560 ps outside. It
carries the core reset to the scheduler as described under `Buffers in
flight at a core reset`_, and a chip that leaves it open has no way to
learn that outstanding requests were dropped.

Two outlines
~~~~~~~~~~~~

Both revisions hold the same netlist logic, and each has its own abstract,
timing models and pin file.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - revision
     - outline
     - pins
   * - A
     - core 235.01 x 195.48 um, die 239.33 x 199.80 um, 48% utilization
     - as in ``views/a/hessle_mre_pins.csv``
   * - B
     - same width, south edge and origin; the north edge is lowered until
       utilization is 53%
     - west, east and south pins have exactly the coordinates and layers of
       revision A; the north pins keep their order on the lowered edge
       (``views/b/hessle_mre_pins.csv``)

The west and east pins all lie between 24 and 132 um above the core origin,
below the revision-B north edge, which is why they need not move. A chip
floorplan can be drawn for revision A and take revision B by moving only the
north neighbour and the north port's wiring.

ECO levels
~~~~~~~~~~

``views/a_eco1/`` and ``views/b_eco1/`` hold the views of release 1.2's two
ECO levels, which added functional ECO 1 to the routed databases of release
1.1 (``doc/plan.rst``, Functional ECO 1). They are built by ``make
REVISION=a|b ECO=eco1 gds views`` at commit ffffdf6 and are outside the build
now. Both revisions are laid out from RTL that contains the change, so the
views in ``views/a/`` and ``views/b/`` replace them. The change does not touch
the ports, their protocol or their timing budgets. Requests for an interface
whose queue is empty no longer read a descriptor bank, which the scheduler
cannot see at the ports except as a higher copy rate while it keeps asking
for empty interfaces (review R8-10).

IR drop
~~~~~~~

The block takes 2.5% of the supply for its own static IR drop, measured by
sign-off at the typical corner (0.7 V, so 17.5 mV) from the block's M9 straps
to the cells, with each rail fed over all its M9 pin shapes. The chip's grid
down to those straps adds to it, so the chip's budget for its own grid is the
rest of its total. The macro power behind these figures is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - rail
     - revision
     - limit
     - measured
   * - ``VDD``
     - A
     - 2.5% (17.5 mV)
     - 1.445% (10.1 mV), run ``closure_a``
   * - ``VSS``
     - A
     - 2.5% (17.5 mV)
     - 1.194% (8.36 mV), run ``closure_a``
   * - ``VDD``
     - B
     - 2.5% (17.5 mV)
     - 1.434% (10.0 mV), run ``closure_b4``
   * - ``VSS``
     - B
     - 2.5% (17.5 mV)
     - 1.304% (9.13 mV), run ``closure_b4``
