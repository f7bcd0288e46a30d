Second pass: the frozen RTL from synthesis to GDS and the whole sign-off
=========================================================================

The frozen RTL (a917c88) at the outline of the freeze (core 235.01 x 195.48
um), from synthesis to GDS in ``build/p2trial``, with the flow of commit
5c6645b and the SLVT fillers of 9fd1c28. Six threads through the clock tree,
seven from global route on. Scan stitching ran with the version before
ca9677c, so its chains end on registers picked by the older rule and the
``clk_axi`` cluster was moved in the tree stage. Then ``signoff run
signoff/hessle_mre.toml -j 10 --record`` at 9fd1c28, and the project's own
checks (``make -k scan-check ... four-state-bad`` with ``BUILD_DIR`` set to the
pass).

What changed from the first pass
--------------------------------

* RTL: ``eg_reset``, and the interface picker's row gate with its enable off
  the 256-bit search.
* Outline 235 x 196 um for 48%, and one row between the rows of record banks.
* Port budgets on the scan chain ends in func, chain ends on reset registers.
* Setup repair after the tree and at global route, and the ECO stage on the
  routed database.

Results
-------

==================  =========  =========  ========  ========  ===========
stage               setup WNS  setup TNS  hold      overflow  DRC markers
==================  =========  =========  ========  ========  ===========
placed              -0.073     -7.19      -0.011
after the tree      +0.004     0          +0.002
global route        -0.019     -0.71      +0.002    0
routed, extracted   -0.002                -0.003              0
after the ECO       +0.004     0          +0.005              0
==================  =========  =========  ========  ========  ===========

Figures in ns, setup at SS and hold at FF, from the flow's own OpenSTA
sessions. Times: synthesis 102 s, floorplan 166 s, placement 1,306 s, scan
stitching 97 s, tree 65 s, repair 613 s (3,662 hold buffers, 219 cells
resized, 198 of them to SLVT), global route 556 s, detailed route 3,272 s
(7 iterations, 18,984 markers after the first, none at the end), ECO 1,555 s,
final 166 s, GDS 29 s.

The ECO found setup -1.9 ps, hold -3.5 ps and one net over the slew limit,
the ``scan_en`` branch to the AXI cells that the tree stage had moved::

    [eco] before: setup -1.9 ps, hold -3.5 ps
    [eco] 1 nets over the slew limit
    [eco] scan_en_buffered: buffer for 2 loads at (101.8, 179.0) um
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 160 hold buffers.
    [eco] 246 nets rerouted

Two earlier attempts of the ECO failed and taught the stage its present form:
extracting in the same session dropped the router's patch wires (2,481 nets
broken in the first pass's test), and ``insert_buffer`` without a name
crashed. The final stage then stopped at DPL-0050 until SLVT fillers were
added.

Own checks
----------

=================  ==============================================  ======
check              figure                                          result
=================  ==============================================  ======
scan-check         8 chains of 1,267, every chain shifts           pass
target-check       utilization 47.37% (band 46 to 50)              pass
                   SLVT 0.36% (242 of 67,160 cells)
                   core 235.01 x 195.48 um (1.202), die 1.198
                   pins west 76, east 69, north 114, south 21
clock-check        every register and macro clocked (table below)  pass
four-state         every control output known after reset except   fail
                   ``scan_out[4]``
bad cases          every expected failure reported                 pass
=================  ==============================================  ======

Clock insertion delay and skew, extracted, late edges, in ps:

=======  ======  =========  =====  =====  =====  ====
clock    corner  sinks      count  mean   max    skew
=======  ======  =========  =====  =====  =====  ====
clk      slow    registers  10030  330.7  354.8  60.3
clk      slow    macros     26     352.2  365.8  22.3
clk_axi  slow    registers  106    329.4  335.9  10.3
clk      fast    registers  10030  200.5  220.9  41.6
clk      fast    macros     26     214.1  226.6  18.7
clk_axi  fast    registers  106    200.9  206.4  8.9
=======  ======  =========  =====  =====  =====  ====

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed and two failed; frozen, antenna, rebuilt,
levels and faults had nothing to judge, and record wrote ``runs/signoff.csv``.
Setup slack is +0.0035 ns and hold slack +0.0040 ns over both modes and the
three corners, with extracted parasitics. Routing, DRC and LVS are clean
(0 router markers, 0 deck markers beyond the 29,738 of the 14 rules that stock
blocks break too, which the command does not judge), port skew is 28 ps at SS
against 56, and clock-pin slew 33 ps at TT against 60. Figures::

    setup_slack_ns=0.003502 hold_slack_ns=0.004045 power_mw=126.45
    cell_area_um2=9474.9 core_area_um2=45939 die_area_um2=47818 wire_length_um=4.7349e+05
    synth_cells=63571 logic_cells=57170 registers=10136

The two failures:

* ir: ``drop/VDD`` 2.52% (17.7 mV) at the session tail register file in the
  north-west, limit 2.5%; VSS 2.04%. Of the 126.5 mW, 107 mW is macro power,
  an estimate from the typical-only views. M8 lies over every other M6 strap
  and meets it with single via stacks every 2.16 um; the grid is fixed at the
  floorplan, so this stays open for the next build (``signoff/pending``).
* electrical: one pin over the slew limit, the input of the buffer that the ECO
  put beside the far ``scan_en`` loads (0.327 ns at SS, limit 0.32). The ECO
  now puts such a buffer halfway and upsizes the driver (1ec438c); see the
  rerun below.

The own checks add one miss: ``scan_out[4]`` is unknown after reset in the
four-state simulation, because chain 4 ends on a register that resets only
when enabled (``four_state_scan_out4`` in ``signoff/pending``; ca9677c picks
chain ends by a stricter rule from the next build on).

ECO rerun
---------

The ECO stage of 1ec438c run again from the same routed database, in
``build/p2eco2``, then final and GDS, and the whole sign-off at 8bc892c with
``--record`` (run ``second_pass_eco``)::

    [eco] scan_en_buffered: buffer for 2 loads at (115.7, 90.6) um
    [eco] scan_en_buffered: driver scan_en_buffer now BUFx12f_ASAP7_75t_L
    [eco] 247 nets rerouted
    PASS  electrical   13 of 13 items passed    worst slew 0.2975 ns at SS (limit 0.32)
    OPEN  ir           1 of 2 items passed      drop/VDD 2.5226 % (at most 2.5)
    SIGNOFF OPEN hessle_mre (not signed off): 27 passed; open: ir

Setup slack +0.0035 ns, hold +0.0040 ns, power 126.5 mW and wire length
473,482 um, as before. The own checks give the same figures as above
(utilization 47.37%, SLVT 0.36%, every chain shifts, ``scan_out[4]`` unknown
after reset). This database is the one the README reports.

Not run here: ``make signoff`` from a clean checkout (the pass was built stage
by stage in a worktree, with the flow files named above), and revision B.
