Functional ECO 1: the ECO runs
==============================

Each ECO level is built by ``make REVISION=a|b ECO=eco1 gds views eco-report
eco-picture`` from its revision's final database (``doc/plan.rst``,
Functional ECO 1, Physical change). Seven threads per level.

Trial on revision A
-------------------

Run ``eco1_a_trial``: the ECO stage of a worktree after 5d2d538, on revision
A's final database of a rebuild whose ``6_final.v`` is byte for byte release
1.1's (sha256 ``78d67139``). Stage times: synthesis 57 s, difference 49 s,
apply 8 s, route 1,280 s, extraction 39 s, repair 1,095 s, route fix 9 s,
final 100 s, GDS 13 s.

- Route: 561 cells added, 171 base cells resized (43 of them wider), 17 of
  those moved, 1,102 nets rerouted; detailed route 2,774, 308, 214, 6 and 0
  violations.
- Repair on extracted parasitics: setup -8.9 ps and hold -24.6 ps before it;
  85 SLVT swaps took setup to +15.0 ps, 3 buffers mended slew and 66 buffers
  hold; 357 nets rerouted.
- Final: setup +0.015 ns, hold +0.012 ns, 48% utilization. Report: 630 cells
  added, 154 removed, 43 resized, 209 swapped in threshold, 17 moved, 1,776
  nets rerouted. ``make eco-check``: 0 of 12,778 endpoints changed.
  ``make scan-check``: 8 chains of 1,308 shift. ``make target-check``:
  48.01%, SLVT 0.69%.
- Sign-off (``signoff run``, outside the record): lock, rebuilt, size,
  structure, design, equiv, crossings, placement, grid, power, electrical,
  corners and slack (36 of 36) passed. Bench, coverage and mutants were open
  on the listed runs; the bench failed only ``+test=old_heads +seed=4``
  (1011.0) and ``+test=bank +seed=6`` (1670.0), and ``+test=fanout256
  +seed=4`` passed. Three checks failed. ``lvs`` and ``parasitics`` failed
  on 81 nets whose pins all lie on new cells and that had no wires: the
  global router had routed them while the new cells stood stacked at their
  centroids, and it was not told when legalization moved them, so the
  detailed router found guides that no longer reached the pins. ``frozen``
  failed on the ``FILLER_`` cells that its table listed among the removed
  cells.

Changes after the trial (69ab080): the route stage touches each rerouted
net (one pin taken off and put back) after its wires are removed, routes
again any net left without wires, and stops if one stays so; the
``[frozen]`` table leaves the fillers out, since the placement check does not
count them.

Nets that the difference creates
--------------------------------

``make signoff`` at 69ab080 started from an empty build folder (run
``release12``, below). Its revision A base is byte for byte release 1.1's
again (``6_final.v`` sha256 ``78d67139``). On it the ECO route stage gave the
trial's figures (561 cells added, 171 resized, 43 wider, 17 moved, 1,102
nets rerouted, detailed route 2,774 to 0 violations) and then found 88 nets
without wires, all between new cells, for example ``eco1_net_10`` from
``eco1_cell_10`` to ``eco1_cell_11``, 2.2 um apart. Touching them and
routing again left the same 88 open after one more round, and the stage was
stopped in its second round. In ``apply.odb`` none of the 523 new nets has a
guide. They were made by ``flow/eco_apply.py`` in an earlier process, so the
incremental global router, which starts from the database's guides, never
hears of them: it routes only nets that change while it listens, and a pin
taken off and put back did not count. The detailed router gives a net no
wires without a guide. That the other 435 new nets were routed fits this
reading if buffering and sizing in the same process changed them, which was
not checked net by net.

From 8407757 each net left without wires after the detailed route gets one
guide per layer on M2, M3 and M4 over the gcells that its pins span
(``flow/eco_guides.tcl``), and the detailed router runs again. The repair
stage does the same after its own route, and either stage stops if a net
stays open.

Revision A with guides (8407757)
--------------------------------

Run ``eco1_a_guides``: ``make REVISION=a ECO=eco1 gds`` at 8407757 on the
base of run ``release12_base``, seven threads, beside other runs. The route
stage gave the same 561 cells added, 171 resized (43 wider) and 17 moved,
and buffering and sizing took the changed paths from -1,334.5 ps to
+21.1 ps on placement estimates. The detailed route went from 2,774 to 0
violations and left the same 88 nets open. With their own guides the second
detailed route went 423, 63, 46 and 0, and no net was left without wires.
The stage took 4,601 s.

Revision B's route stage at the same commit (run ``eco1_b_guides``, started
later at lower priority) added 564 cells, resized 184 base cells (58 wider)
and moved 17, and rerouted 1,155 nets.

Revision A's repair stage on parasitics extracted after the route read setup
-10.8 ps and hold -10.1 ps before it. 117 swaps to SLVT took setup to
+15.1 ps, ``repair_design`` mended 56 slew and capacitance violations, hold
repair reached +12.0 ps (estimates before the route), with 30 cells added
and 365 nets rerouted. Its detailed route was at its first iterations (1,174
violations) when this record was committed, and the run was not finished in
this session: no final database, views, report or sign-off of either ECO
level of 8407757 exists yet.
