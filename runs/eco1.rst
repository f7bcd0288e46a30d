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

Revision A's level (run ``eco1_a``)
-----------------------------------

``make REVISION=a ECO=eco1 gds views eco-report eco-picture`` at 961884a,
in the build folder of run ``release12_base`` (built from empty at 69ab080;
no stage input of the bases changed after it), seven threads, beside other
runs. The route stage is the one of run ``eco1_a_guides``: its inputs did
not change from 8407757 to 961884a, so make kept it. Stage times: route
4,601 s, extraction 49 s, repair 1,855 s, route fix 18 s, final 214 s, GDS
33 s, views about 1,300 s.

- Repair on parasitics extracted after the route: setup -10.8 ps and hold
  -10.1 ps before it; 117 swaps to SLVT took setup to +15.1 ps;
  ``repair_design`` mended 56 slew and capacitance violations; 30 cells
  were added, 27 of them hold buffers, and 365 nets rerouted.
  The detailed route went 1,174, 44, 34, 3, 3 and 0 violations, no net was
  left open, and the route fix found no marker.
- Final (``6_final_summary.txt``): setup +0.020 ns, hold +0.012 ns, 48%.
- Report (``make eco-report``): 591 cells added, 154 removed, 43 resized,
  232 swapped in threshold, 17 moved, 1,781 nets rerouted. The picture
  marks the 591 new cells (``doc/images/hessle_mre_eco1_routed.png``).
- ``make eco-frozen`` wrote the committed table again unchanged (154
  removed and 17 moved cells), and ``make views-commit`` wrote
  ``views/a_eco1/`` (1a05443).

Sign-off, run ``eco1_a_signoff``: ``signoff run
signoff/hessle_mre_eco1.toml -j 7 --record`` at 6d63623 on that build.
``SIGNOFF OPEN hessle_mre_eco1 (not signed off): 27 passed; open: bench,
coverage, mutants, gatesim; not applicable: antenna, levels, record``.

- Bench: 13 of 15 items pass, ``+test=fanout256 +seed=4`` among them with
  the empty_polls window; the two listed runs fail, ``+test=old_heads
  +seed=4`` at 1011.0 copy cycles per 1,000 (review R8-9) and ``+test=bank
  +seed=6`` at 1670.0 arrival cycles per 1,000 (review R8-8). Gate-level
  simulation fails only those two runs, on the patched synthesis and on the
  final netlist, from every start; coverage and mutants stay open behind
  them.
- ``faults``: the mutant that reads the bank for every exhausted head again
  fails ``+test=fanout256 +seed=4``.
- ``slack``: setup +0.019763 ns (func, SS) and hold +0.012014 ns (func,
  FF), 36 of 36 items. ``electrical``: worst slew 0.2992 ns at FF (0.32),
  load 18.15 fF at FF (23.04). ``clocks``: port skew 32.6 ps at SS (55.55), clock slew
  41.06 ps (60). ``ir``: VDD 1.445%, VSS 1.194% (2.5%).
- ``frozen``: ports, pins, pin order, outline and placement without change
  beyond the 171 listed cells, and no listed name unmatched. ``goals``:
  cells_added 591 (900), cells_removed 154 (160), cells_moved 17 (40),
  nets_rerouted 1,895 (2,500). Sign-off counts 275 resized cells, which
  fits the report's 43 resized and 232 swapped in threshold, and 1,895
  rerouted nets against the report's 1,781; that difference was not traced.
- ``equiv`` against the patched synthesis, ``rtl`` against the patched RTL,
  ``lvs``, ``drc`` (0 violations beyond the stock classes), ``routing``,
  ``parasitics``, ``placement`` and ``rebuilt`` (10 committed views equal to
  the built ones) pass.

Own checks on the same build (worktree at 6d63623, since the route script
changed after it for revision B only; each named target run by itself):
``make scan-check`` (8 chains of 1,308 shift), ``target-check`` (48.01%,
SLVT 0.74%, 0 violations), ``clock-check``, ``four-state`` (21 control
outputs known), ``views-check``, ``lane-trial``, ``eco-check``,
``eco-frozen-check`` and ``eco-check-bad`` all pass (``make -k`` exit 0).
``views-check`` reads the committed ``views/a_eco1/`` against the database
(1,247 reserved M7 tracks, antenna areas, early and late arcs at three
corners, 280 signal ports); the lane trial routes 64 of 64 buses on the
reserved tracks over its abstract; ``eco-check`` finds 0 of 12,778
endpoints changed against the patched synthesis, and ``eco-check-bad``
finds 52 changed on the base netlist and rejects it.

Revision B's route stage
------------------------

Run ``eco1_b_route``: ``make REVISION=b ECO=eco1 gds`` at 961884a on the
base of run ``release12_base``, seven threads. Buffering and sizing gave the
figures of run ``eco1_b_guides`` (564 cells added, 184 resized, 58 wider,
17 moved, 1,155 nets rerouted). The detailed route stopped in its second
iteration with DRT-1231 on the D pin of the base flip-flop
``u_queues/u_descriptor_store/g_bank[2].queue_word[0][7]``; the stage
removed the wires of that pin's net and routed again, and the router then
kept 394 violations from its sixth to its 64th iteration: 189 end-of-line
keep-out, 107 shorts, 52 end-of-line spacing, 36 metal spacing and 10 cut
spacing, 329 of them on M2. 316 lie in the 20 um square at x 210 to 230 um
and y 140 to 160 um, where 372 new cells stand before legalization, and the
nets most often named are ``net18348`` to ``net18374``, bits of
``u_queues/u_transmit/head_interface`` and new nets. 41 new
nets without wires got guides of their own, and the run was killed by the
kernel for memory (15 GB) during that route, beside other runs.

In revision B's base, that square holds the channels between the north
macros: ``u_interface_head_ram`` (x 194.1 to 202.5 um) and
``u_interface_tail_ram`` (x 214.5 to 222.9 um) stand from y 144.6 um to the
core's top edge, so the gaps beside the tail macro are 12.0 and 14.3 um
wide, and their base cells fill 45 to 51% of the area with about 300 signal
pins in each 5 um square (read from ``6_final.odb``). In revision A the
same macros end at y 164.0 um, and its new cells stand mostly below them
and at the channels' mouths, where its route was clean.

Run ``eco1_b_padding`` (revision B's level, run ``eco1_b``):
``make REVISION=b ECO=eco1 gds views eco-report eco-picture`` at 7a134f4,
with two free sites kept on each side of each new cell during
legalization. The route stopped again with DRT-1231 on the same pin, whose
neighbours in its row and the rows beside it are all base cells (read from
``5_route.odb``), so a new cell abutting it, the reading in 7a134f4's
comment, is not the cause; the cause was not found. The router then kept 310
violations from its fifth to its 64th iteration (150 end-of-line keep-out,
84 shorts, 246 on M2), again mostly in the channels beside the tail macro,
and 36 new nets were routed on their own guides. The repair stage then
read setup +8.0 ps and hold -18.9 ps on extracted parasitics, swapped 30
cells to SLVT (+20.7 ps), mended one slew violation, added 36 cells (hold
+12.0 ps estimated) and rerouted 155 nets, and its detailed route went
530, 28, 12 and 0 violations: the ripping up and rerouting around those
nets cleared the violations that the route stage had kept. The route fix
found no marker. Stage times: route 5,984 s, extraction 74 s, repair
2,139 s, route fix 25 s, final 268 s, GDS 35 s. Final
(``6_final_summary.txt``): setup +0.021 ns, hold +0.012 ns, 53%.
The views took about 27 minutes. The make was stopped once by mistake
while the slow corner's model was being written; that tool process ran to
its end, and the make, started again at 16d68b3 with the same stage
inputs, went on with the typical corner's model.

- Report (``make eco-report``): 600 cells added, 129 removed, 58 resized,
  153 swapped in threshold, 17 moved, 1,704 nets rerouted. The picture marks
  the 600 new cells (``doc/images/hessle_mre_b_eco1_routed.png``); most
  stand in the channel between ``u_interface_tail_ram`` and the core's east
  edge and below the north macros.
- ``make eco-frozen`` wrote revision B's table (129 removed and 17 moved
  cells) in place of the hand-written one, and ``make views-commit`` wrote
  ``views/b_eco1/`` (0955cd3).
- Own checks, in a worktree at 9c8f231 and then 0955cd3 on the same build,
  each named target run by itself: ``make scan-check`` (8 chains of 1,308
  shift), ``target-check`` (53.33%, SLVT 0.99%, 0 violations),
  ``clock-check``, ``four-state`` (21 control outputs known), ``eco-check``
  (0 of 12,778 endpoints changed) and ``make fixed-edge-check
  EDGES_B_DB=build/hessle_mre_b_eco1/6_final.odb`` (166 west, east and
  south pins equal, 114 north pins in order, 1,247 reserved M7 tracks equal)
  pass. ``make views-check`` on the committed
  ``views/b_eco1/``, the lane trial (64 of 64 buses on the reserved tracks
  over its abstract) and ``eco-frozen-check`` pass as well.

Sign-off, run ``eco1_b_signoff``: ``signoff run
signoff/hessle_mre_b_eco1.toml -j 8 --record`` at 0955cd3 on that build.
``SIGNOFF OPEN hessle_mre_b_eco1 (not signed off): 27 passed; open: bench,
coverage, mutants, gatesim; not applicable: antenna, levels, record``.

- Bench and gate-level simulation fail only ``+test=old_heads +seed=4``
  (1011.0) and ``+test=bank +seed=6`` (1670.0), and ``+test=fanout256
  +seed=4`` passes; ``faults`` sees the bank-read mutant fail it.
- ``slack``: setup +0.020562 ns and hold +0.011328 ns, 36 of 36 items.
  ``electrical``: worst slew 0.315 ns (0.32), load 15.0 fF (23.04).
  ``clocks``: port skew 28 ps at SS (55.55), clock slew 37 ps at TT (60).
  ``ir``: VDD 1.434%, VSS 1.305% (2.5%). Power 127.1 mW at TT.
- ``frozen`` passes against revision B's base with its 146 listed cells.
  ``goals``: cells_added 600 (900), cells_removed 129 (160), cells_moved 17
  (40), nets_rerouted 1,812 (2,500), die area 43,165 um2. Sign-off counts
  211 resized cells.
- ``equiv``, ``rtl``, ``lvs``, ``drc`` (0 beyond the stock classes),
  ``routing`` (0 router violations), ``parasitics``, ``placement`` and
  ``rebuilt`` (10 committed views equal to the built ones) pass. Wire
  569,135 um.

Run ``eco1_b_channel``: at 5c08e8e, beside run ``eco1_b_padding``, a new
cell whose centre lay inside a macro or in a gap narrower than 20 um that a
macro bounds at its height was moved row by row towards the nearer open end
before legalization. 448 of the 564 new cells were moved and legalization
moved none more than 8.5 um. The detailed route read 3,936 and then 428
violations, more than with the padding alone (346), and stopped with
DRT-1231 on the same pin. The run was stopped in its second route once
run ``eco1_b_padding`` had routed clean, and 9c8f231 takes the rule out.
