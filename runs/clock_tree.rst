Clock tree: the AXI gate and the SRAM clock pins
================================================

``flow/cts.tcl`` and ``flow/cts_repair.tcl`` on ``3_5_scan_stitch.odb``
(see ``scan_stitch.rst``), four threads. The tree uses BUFx12 in LVT, with
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), and the 26
SRAM clock pins (10 ``clk``, 8 ``rclk`` and 8 ``wclk``) are disconnected
before the build. It took three runs to get a tree.

The first run stopped in the builder with ``CTS-0118 No physical master cell
found for dummy cell INVx3_ASAP7_75t_SL``, and again with the LVT inverter
once SLVT was barred. The masters are in the database, so the tree is now
built with ``-dont_use_dummy_load``.

The second run built a tree in which the AXI registers were clocked 333 ps
after the core registers at SS. The builder had found no ``clk`` path to
registers that the SDC clocks by ``clk_axi`` (``CTS-0179 No paths found for
pin u_config/u_axi_slave/s_axi_rdata[2]$_SDFFCE_PP0P_/CLK``), took that
branch for zero latency, and put 14 BUFx12 in a row in front of the
``clk_axi`` gate::

    593.12 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
    616.77 ^ u_axi_clock_gate/u_cell/GCLK (ICGx1_ASAP7_75t_L)
    688.37 ^ u_config/u_axi_slave/s_axi_rdata[2]$_SDFFCE_PP0P_/CLK

The tree is now built with only ``create_clock`` on ``clk``, so the AXI gate
is one more clock gate, and the full SDC is read once the tree stands. In the
same run, hanging each SRAM pin on its nearest register leaf put four pins of
the interface head and tail register files on one leaf. A macro clock pin
loads 25 fF, as much as 40 flip-flops, so that leaf reached 108 fF and a slew
of 132 ps. Each SRAM clock pin now gets a BUFx12 of its own beside it, fed
from the input of the nearest register leaf buffer, which puts the macros at
the depth of the registers. The tree has 1,152 buffers, the 26 SRAM ones
included.

Arrivals of the rising edge, one corner loaded at a time, placement
parasitics (``scripts/report_clock.tcl`` on ``4_cts.odb``), in ps:

=======  ======  =========  =====  ======  =====  =====
clock    corner  sinks      min    mean    max    skew
=======  ======  =========  =====  ======  =====  =====
clk      SS      registers  303.0  352.7   417.1  114.1
clk      SS      macros     352.1  365.8   380.7  28.6
clk_axi  SS      registers  351.0  353.7   356.1  5.1
clk      FF      registers  188.6  219.0   278.8  90.1
clk      FF      macros     214.8  225.0   233.8  19.0
clk_axi  FF      registers  214.5  216.3   217.9  3.4
=======  ======  =========  =====  ======  =====  =====

==========================  ============  ======================
AXI registers against core  second run    third run
==========================  ============  ======================
clk_axi mean at SS          687.3 ps      356.7 ps
clk mean at SS              354.2 ps      354.4 ps
macros mean at SS           382.3 ps      366.9 ps
worst macro leaf slew       132 ps        (own buffer each)
==========================  ============  ======================

Repair
------

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the registers' mean arrival. Setup was -301 ps, and
the worst paths end at clock-gate enables (the gating check of
``g_successor[10].u_successor_clock_gate``), whose clock pin the builder
clocks at 226 ps so that the registers behind it land with the rest. The path
starts at the interface tail register file's ``rclk`` (416 ps) and takes 27
levels of logic to the enable. ``repair_timing -setup`` printed no progress
line in nine minutes on it, so setup repair after the tree is off
(``SETUP_REPAIR_CTS = 0``) and setup has to be closed before the tree.

Hold repair at a margin of 5 ps found 1,748 violations, the worst -123.8 ps
at a scan input (``u_config/u_axi_slave/write_data[26]$_DFFE_PP_/SI``),
where one QN feeds the next SI directly across branches of different
latency. It added 3,310 buffers (+1.2% area) in 269 s.

==============  ============  ============
figure          after tree    after repair
==============  ============  ============
setup WNS       -0.301 ns     -0.298 ns
setup TNS       (not taken)   -333.6 ns
hold WNS        -0.124 ns     +0.002 ns
instances       61,778        65,088
==============  ============  ============

Not done: balancing the gated branches more closely (register skew is
114 ps at SS, 90 at FF), and any useful skew for the clock-gate enables.
The tree step's own time was not recorded on the run that was kept; it took
about five minutes.
