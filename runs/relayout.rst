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
