Layouts of the mended RTL
=========================

Runs ``relayout_a`` and ``relayout_b``: both revisions from an empty build
folder at c08eb05 with ``make REVISION=a build/hessle_mre/3_5_scan_stitch.odb``
and ``make -j2 revision-a revision-b`` (seven threads each), on the flow and
floorplan of release 1.1. The RTL adds 533 registers to release 1.1's 10,464
(10,997), 512 of them the group picker's long-row bits, and the constraints
now derate setup checks (5% on cells, 10% on the macros).

An earlier start at b1144a8 was stopped after revision A's clock tree, when
the weight case of ``+test=visits`` failed on that RTL (``runs/visits.rst``).
Its clock-tree repair ended at -0.7 ps of setup and showed that the derated
checks did not need a change of the flow.

Revision A
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - time (s)
     - setup (ps)
     - hold (ps)
     - note
   * - synthesis
     - 41
     -
     -
     - 69,714 cells
   * - floorplan, scan swap, placement
     - 701
     -
     -
     - utilization 47.8% placed
   * - scan stitch
     - 35
     -
     -
     - chains of 1,374 and 1,375
   * - clock tree and repair
     - 322
     - +3.6
     - +8.7
     -
   * - global route and repair
     - 170
     - -3.7
     - +8.7
     - no overflow, 32 ps of TNS
   * - detailed route
     - 1,233
     -
     -
     - 0 violations
   * - extraction and repair
     - 67
     - +2.7
     - +2.5
     - nothing to repair, 0 nets rerouted
   * - final, GDS, views
     - about 500
     -
     -
     -

The global route's small miss was gone on extracted parasitics, as on earlier
runs, so the repair stage had nothing to do. Sign-off (``signoff run -j 7
--record`` at 0be0034) read the same margins:

.. code-block:: text

   setup/func/SS pass 0.002709 ns, u_sessions/u_group_picker/pointer_onehot[6]$_SDFF_PN0_/QN
     to u_sessions/u_group_picker/summary[6]$_SDFF_PN0_/D
   hold/func/FF pass 0.002736 ns, scan_in[1] to u_sessions/u_group_picker/active[299]$_SDFF_PN0_/SI
   SIGNOFF OPEN hessle_mre (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The worst setup path is the group picker's pointer search, not a macro
input. It had 12.5 ps of margin in run ``closure_a`` without the long-row
bits and without derated checks; the macro input that was worst there
(``u_session_head_ram/u_macro/wen_in``) is not the worst path now.
Slew, capacitance, clocks, IR drop (VDD 1.447%), DRC, LVS, equivalence and
the planted faults pass, and the four open checks are the listed old_heads
and arrival_tails runs. Every own check of revision A passes, and each
damaged case fails as it must (``make -k REVISION=a flow-check
flow-check-bad scan-check scan-check-bad target-check target-check-bad
clock-check clock-check-bad four-state four-state-bad views-check
views-check-bad lane-trial lane-trial-bad``).

One own-check run was started with ``THREADS=2`` on the command line. Since
``THREADS`` enters the stage stamps, make began to build the floorplan again,
and the run was stopped before it wrote anything. The floorplan stamp was
written back with the seven threads of the build, and the own checks ran
again without the override.

Revision B
----------

Revision B takes revision A's netlist, pins, scaled placement and chains in
the same build, beside revision A from its scan stitch on.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage
     - time (s)
     - setup (ps)
     - hold (ps)
     - note
   * - placement from A's, scan stitch and copy
     - 545
     -
     -
     -
   * - clock tree and repair
     - 285
     - +0.0
     - +10.5
     -
   * - global route and repair
     - 208
     - -6.6
     - +9.0
     - no overflow, 54 ps of TNS
   * - detailed route
     - 1,256
     -
     -
     - 0 violations
   * - ECO on extracted parasitics
     - 671
     - +9.0 before
     - +6.4 before
     - 5 nets over the slew limit, 4 clock leaves split, 368 nets rerouted
   * - hold pass
     - 622
     - +17.2
     - +11.7
     - 9 cells to SLVT, 2 hold buffers

The first sign-off of this build failed one check:

.. code-block:: text

   fail slew/func/FF: 10 pins over; worst _091434_/C 0.3274 ns (at most 0.32), _091446_/C 0.3273 ns

All ten loads hang on net14883, 65 loads over 24 x 37 um behind one buffer.
Before the ECO, 24 of them read up to 355 ps in the flow's own extraction.
Their centre lay 36 um from the driver, under the ECO's 40 um for a far
group, so the ECO only sized the driver up from BUFx6f to BUFx12f, and the
flow's extraction of the final database read the same 327 ps as sign-off.
The ECO now gives any group of more than four loads a buffer of its own
halfway from its driver (5685ae4). On the rerun from the ECO stage the 23
loads that were over went behind a BUFx4f at (221.1, 154.6) um, and the
worst slew in the flow's extraction fell to 307 ps. Revision A has no slew
violation, and its ECO stage ran again with the new script and wrote the same
database byte for byte, so its sign-off stands.

.. code-block:: text

   setup/func/SS pass 0.016861 ns, u_queues/u_transmit/finish_descriptor[0]$_DFF_P_/QN
     to u_queues/u_interface_state/g_nonempty[3].u_nonempty_clock_gate/u_cell/ENA
   hold/func/FF pass 0.012004 ns, u_config/access_read_data[21]$_DFFE_PP_/QN to u_config/access_read_data[23]$_DFFE_PP_/SI
   slew/func/SS pass 0 pins over; worst u_queues/u_record_cache/g_entry[3].ptr[7]$_DFF_P_/SI 0.3074 ns (at most 0.32)
   SIGNOFF OPEN hessle_mre_b (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

Every own check of revision B passes (``make -k REVISION=b own-checks``,
``make -k fixed-edge-check fixed-edge-check-bad``). Its utilization is
54.74%, within the band of 51 to 55%. Revision A's is 49.11%, since the RTL
has 533 more registers than at the freeze that set the outline.

Rebuild from an empty build folder
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 9761956 in an empty build folder
(run ``final_9761956``, about two hours) gave ``6_final.v`` and
``6_final.def`` of both revisions equal byte for byte to those above. Both
sign-offs ended ``SIGNOFF OPEN`` with the same figures (``runs/signoff.csv``
unchanged), every own check passed and make exited 0. ``signoff run
--release`` on those builds ended ``SIGNOFF FAIL`` on both (A 27 passed, B 28
passed), failed only on bench, coverage, mutants and gatesim.
