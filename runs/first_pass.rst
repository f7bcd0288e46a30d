First pass: the 308cf89 placement through routing and the whole sign-off
=========================================================================

The placement of run ``ci_308cf89`` (core 226 x 189 um, RTL of 308cf89) taken
through scan stitching, the clock tree, repair, global and detailed routing,
fill and GDS with the flow of commit b5707e0, eight threads, in
``build/pass1``. Then ``signoff run signoff/hessle_mre.toml -j 6`` on a
checkout of b5707e0, whole, in 2,429 s.

Clock tree
----------

The earlier tree on this placement (``cts_308cf89``) gave setup -0.341 ns. The
worst paths were not the successor-map clock gates, as that record guessed,
but the AXI inputs: the tree builder had cloned the ``clk_axi`` gate, because
the AXI reset synchronizer sat by its south pin and the AXI slave at the north
edge. The clone's 104 registers carried no ``clk_axi`` definition and were
timed on ``clk``::

    [INFO CTS-0010]  Clock net "clonenet_1_clk_axi" has 104 sinks.
    [INFO CTS-0010]  Clock net "clk_axi" has 2 sinks.
    Endpoint: u_config/u_axi_slave/access_write$_SDFFE_PN0P_ (clocked by clk)  slack -329.95

``set_dont_touch`` on the gate does not stop the cloning (it only makes the
builder fail with ODB-0370). The clock-tree stage now moves the gate and the
synchronizer to the middle of the slave's registers first, and the builder
makes one tree of 106 sinks. The worst path after the tree is then the
interface picker's row gate, whose enable ran through the 256-bit find-first
and whose clock arrives about 120 ps before the registers':

    u_sessions/u_interface_picker/current_row[18]  ->  u_current_row_gate/u_cell/ENA   -188 ps

That enable was taken off the search in the RTL (a917c88) before the freeze.

Results
-------

==================  =========  =========  ========  ========  ===========
stage               setup WNS  setup TNS  hold      overflow  DRC markers
==================  =========  =========  ========  ========  ===========
after the tree      -0.183     -5.34      +0.002
global route        -0.205     -33.02     -0.000    0
extracted, final    -0.133     -24.45     -0.004              2
==================  =========  =========  ========  ========  ===========

Times: tree 67 s, repair 412 s (3,405 hold buffers), global route 390 s,
detailed route 3,880 s (64 iterations, 19,488 markers after the first, 2 from
the 30th on), final 227 s, GDS 31 s. The two markers are the M4 spacing at the
stacked record banks seen before. Utilization after routing is 51%.

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed, among them bench, coverage, mutants,
gatesim, equiv, rtl, crossings, clocks, sdc, exceptions, grid, ir, power,
placement, macros, lvs and drc. The failures, each with its cause and what
follows:

* structure: ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are unread. The
  byte offset is ignored by design; listed under ``[[allow]]`` (5c6645b).
* routing: the two M4 spacing markers at the stacked record banks. The second
  pass leaves one row between the rows of banks (d8d620b).
* slack: setup -0.133 ns at the row gate (fixed in the RTL), hold -0.004 ns in
  func at FF, and hold -0.039 ns in shift from ``scan_in[0]``, a path that the
  func-mode repair never saw because the flow's own SDC had false paths on the
  chain ends. The chain ends now have port budgets in func (d8d620b).
* electrical: slew up to 0.368 ns (limit 0.32) on three nets, among them the
  ``scan_en`` branch to the AXI cells that the tree stage had moved after the
  scan-enable tree was built. The ECO stage (d2ee226) repairs slew on the
  routed database, and the move now happens before the tree (ca9677c).
* constrained: no port delays on ``scan_in`` and ``scan_out`` in func (same
  fix as above).
* record: no row yet in ``runs/signoff.csv``.

Not judged here: the project's own checks (four-state simulation, target
checks) on this database, and the second review's RTL changes, which this
pass predates.
