Hand-off views from the trial database of revision A
====================================================

``make views THREADS=2`` on the routed database of the trial build
``trialA`` of revision A (``6_final.odb``, ``6_final.v``, ``6_final.def`` and
``6_final.gds`` copied into ``build/hessle_mre/`` and passed to make with
``-o``, so that the flow stages were not rerun). The trial's own summary gave
setup WNS +0.003 ns, hold WNS -0.002 ns and 47% utilization. The views were
then committed under ``views/a/`` with ``make views-commit``, and
``signoff run signoff/hessle_mre.toml --only rebuilt`` passed 7 of 7 items.

========================  ======  ==============================================
view                      time    note
========================  ======  ==============================================
abstract and pin file     4 s     280 signal pins, 1,247 M7 lanes, 73 M8 straps
SPEF                      39 s    one extraction, copied for typical and fast
Liberty, slow             47 s
Liberty, typical          46 s
Liberty, fast             50 s
SDC, func                 55 s
SDC, shift                58 s
netlist, manifest         1 s     copies and SHA-256
whole ``make views``      5 min   with the content stamps of each stage
``make views-check``      23 s
``make views-check-bad``  25 s
========================  ======  ==============================================

``make views-check`` on the views::

    [views] M7: 1247 reserved tracks of 3740 checked
    [views] M7: 30692 shapes of the database kept off the reserved lanes
    [views] slow: clock-to-output 393.5 to 678.2 ps at the smallest load
    [views] typical: clock-to-output 296.3 to 488.9 ps at the smallest load
    [views] fast: clock-to-output 239.9 to 380.6 ps at the smallest load
    [views] 280 signal and 2 supply ports held in the abstract, the pin file and three timing models

``make views-check-bad`` on the damaged copies::

    FAIL lef pin shape: eg_req_valid differs from the database: [('M4', (238928, 118992, 239328, 119016))]
    FAIL lef pin access: eg_req_valid lies under an M4 obstruction
    FAIL M7 reserved track: 1 of 1247 obstructed, first ['track 1200 at x = 76.816 from y = 80.000 to 90.000']
    FAIL M7 reserved track: 1 shapes of the database lie in reserved lanes, first ['VDD at x = 38.400 to 38.432, y = 50.000']
    FAIL pin file: scan_in[3] listed as south M4 (85968, 0, 85992, 400), the database has south M5 (85968, 0, 85992, 400)
    FAIL liberty fast: port pb_rel_ready missing
    views_bad: every expected failure was reported

The first try of the check on this database stopped on a via: OpenDB's call
for the boxes of a via shape has no Python binding, and the placed and
clock-tree databases used during development had no routed vias. The check
now takes the boxes from the via definition at the shape's position.

Mixed corners
-------------

To see the trap that the one-corner sessions avoid, a fast model was also
written in one session with both the slow and the fast corner loaded
(``write_timing_model -scene fast``; this OpenSTA refuses the command without
a scene). Its clock-to-output came out at 391.5 to 676.2 ps, the slow
figures, although its ``clk`` pin carried the fast insertion delay
(169 to 209 ps). ``make views-check`` with that model in the fast place
failed with 136 outputs out of order, for example::

    FAIL liberty corners: eg_act_interface[0] clock-to-output fast 430.2, typical 324.1, slow 431.8 ps are not in order

SDC
---

Each written SDC was read on its own in a fresh session (slow corner, the
views' SPEF) and compared with the flow's constraints read in the same way.
Both modes gave identical figures: func setup WNS +2.96 ps, hold WNS +6.39 ps;
shift setup WNS +923.29 ps, hold WNS -136.81 ps. The shift hold figure is
OpenSTA's reading of this database with the slow libraries alone; sign-off
judges shift hold on its own.

Clock insertion
---------------

``make clock-check`` on the same database (the trial's ``6_final.spef``)
gave the figures that ``doc/integration.rst`` lists, for example at the slow
corner::

    clk      slow   macros    max       26     356.7     364.5     374.2      17.5
    clk      slow   registers max    10030     311.8     344.4     363.6      51.8
    clk_axi  slow   registers max      106     339.7     343.6     349.5       9.8

Chip-level routing over the abstract
------------------------------------

As a trial of the M7 lanes, the abstract was placed in a small chip database
with two M7 nets from the south to the north edge, one on reserved track 300
and one on track 301, routed with OpenROAD's ``global_route`` and
``detailed_route`` on M2 to M7. With the block inside a larger die, both nets
went round the block's west edge. With the die the size of the block, the
global router reported an overflow of 1,438 on M7 for both nets, the same
with lanes 2 nm wider, so it gives the lanes no capacity. The detailed
router was then stopped after 15 minutes without output. Whether a chip
router uses the lanes as drawn is therefore not shown. OpenROAD's global
router does not, and a chip built with it would have to route the buses on
the reserved tracks by hand.

Not run
-------

The IR-drop figures that ``doc/integration.rst`` asks for come from a
sign-off run, and no sign-off run was made on this database. Revision B was
not built, so the comparison of the two pin files was not made. The
abstract has no antenna figures.
