Scan stitching and clock tree on the placement of 308cf89
=========================================================

The back-end stages (``flow/scan_stitch.py``, ``flow/cts.tcl``,
``flow/cts_repair.tcl``) on the placed database of run ``ci_308cf89``, with
four threads, in ``build/backend-308``. Stage times: scan stitching 109 s,
tree 79 s, repair 352 s.

After the tree, with propagated clocks and placement parasitics
(``4_cts_summary.txt``)::

    setup_wns_ns -0.341
    setup_tns_ns -29.535
    hold_wns_ns -0.128
    cells 73631

Hold repair stopped with RSZ-0064 after 30 buffers, with 1,784 endpoints
found at first and a worst of -130 ps at ``u_config/u_axi_slave/read_address[15]``.
The setup misses are the clock-gate enables of the successor map, whose gates
are clocked about 130 ps ahead of their registers, as in the earlier clock
tree run (``clock_tree.rst``).

Insertion delay and skew (``make clock-report`` on ``4_cts.odb``, placement
parasitics), in ps:

=======  ======  =========  =====  =====  =====  =====
clock    corner  sinks      count  min    mean   max
=======  ======  =========  =====  =====  =====  =====
clk      slow    registers  10133  321.1  369.0  397.8
clk      slow    macros     26     347.0  390.3  403.8
clk      fast    registers  10133  194.4  221.3  239.2
clk      fast    macros     26     207.1  233.4  243.8
=======  ======  =========  =====  =====  =====  =====

Skew at the slow corner is 76.7 ps at the registers and 56.8 ps at the macros
(late edges). Only two registers are counted on ``clk_axi``, which needs a
look: the AXI slave has far more. Not done here: setup repair after the tree,
the clock-gate enable paths, hold closure, routing.
