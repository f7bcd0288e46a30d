Picks counted short after a core reset, a grown row or a queued row
===================================================================

Runs ``pick_count_rtl`` and ``pick_count_probes``: the bench's twelve runs
and ``make -f mk/sim.mk regress`` on the RTL of cb357a0 and of 69c25ee, and
the probe build (``tb/hessle_mre_probes.sv``) of the twelve runs on both.
The probe counts the copies made between each pick and its visit's first
copy, against the copies that the visit counted ahead of the pick.

Cause
-----

A visit allows a pick while at most three copies lie ahead of it. A visit in
its pick or head stage counted as four copies if the group picker's long-row
bit was set, else as one. That bit was cleared by every core reset and set
only from the head read of the group's next visit, so it was short for each
group's first visit after a core reset and for the first visit after a
``ROW_COMMIT`` that grew a row past three interfaces. The picker then picked
in each of the next two cycles, and those groups were taken a whole row or
two before their copies. Their later arrivals waited for the next visit, and
being inactive at the next pick, each made one visit in the first round
whatever its weight.

A second hole of the same kind showed once the bit was mended, in an
uncommitted step that still gave takes 259 cycles ahead of their first copy
in ``+test=fanout256 +seed=4``. A batch whose row was read from the queue, or
late from the head stage, spent one cycle in the landing register, where
nothing counted it. A pick in that cycle saw the row of up to 256 copies as
absent. The probe on cb357a0, which has both holes:

.. code-block:: text

   cb357a0, +test=fanout256 +seed=4:
   PROBE picks: 3754 visits, at most 385 copies between a pick and its first copy,
     at most 382 more than counted (limit 4), 23 over the limit

Fix
---

The long-row bit is now a copy of whether the group's committed row has more
than three interfaces. The commit writes it one cycle after it writes the
fan-out count into the session head table, and a core reset keeps it, as it
keeps the row and the count. The bit has no reset, and the feedback from the
head read is gone. A group is idle at its commit and its next arrival comes
after the write, which ``mre_group_picker`` asserts. The landing register now
carries the row's copies up to four, and ``copies_ahead`` adds them
(e450234, 69c25ee).

A visit in flight whose row has two or three interfaces still counts as one.
Two such visits hide four copies at most, so a take can lead its visit's
first copy by up to four cycles more than the nominal four. The specification
now gives that bound (``doc/interface.rst``, Replication), and the probe
build fails a run with a pick more than four copies early.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - cb357a0
     - 69c25ee
   * - probe, most copies between a pick and its first copy (12 runs)
     - 513 (workload +seed=1 and +seed=8)
     - 7
   * - probe, most copies beyond the count, picks over the limit of 4
     - 510, 586 picks in 10 of 12 runs
     - 4, none
   * - visits case 5, B's first batch after a core reset (accepted at)
     - +1
     - +1, +9, +19, +29
   * - visits case 5, C's first batch
     - +2
     - +2 to +64
   * - visits case 6, B's first batch after A's row grew
     - +1
     - +1, +9, +19, +29
   * - visits case 7, first round of weights 3, 1, 2 / 4, 3, 1, 1 / 2, 1, 2, 4
     - 3, 1, 1 / 4, 1, 1, 1 / 2, 1, 1, 4
     - as the weights
   * - fanout1, fanout256 and workload windows (copies, cycles per 1,000)
     - 1,000.0
     - 1,000.0
   * - 32 workload seeds, worst arrival figure
     - 1,004.6
     - 1,005.0
   * - arrival and transmit latency at an idle engine
     - 11 and 5
     - 11 and 5
   * - old_heads and arrival_tails windows
     - 1,011.0 and 1,873.0
     - 1,011.0 and 1,873.0

Cases 5 to 7 of ``+test=visits +seed=13`` fail on cb357a0 with 14 errors and
pass on 69c25ee, at GROUPS = 512 and on a scratch copy of the RTL with
GROUPS = 1,024. The planted fault ``tests/faults/short_after_reset.patch``,
which clears the bits at a core reset, fails the same run with 6 errors.

Layouts
-------

Runs ``pick_count_a`` and ``pick_count_b``: both revisions from synthesis at
69c25ee (``make REVISION=a build/hessle_mre/3_5_scan_stitch.odb``, then
``make -j2 revision-a revision-b``, seven threads each). Synthesis gave 70,130
cells against 69,714. Revision B's ECO went from -15.4 ps to -1.4 ps, and its
last pass (``HOLD_PASS``) swapped 32 cells to SLVT for +18.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - revision A stage
     - setup (ps)
     - hold (ps)
     - note
   * - clock tree and repair
     - +2
     - +9
     - 348 s
   * - global route and repair
     - -20
     - +10
     - no overflow, 331 ps of TNS
   * - detailed route, extraction
     - -28.1
     - +0.5
     - 0 violations
   * - ECO
     - -15.9
     - +11
     - final report of the first pass to GDS
   * - last pass, final
     - +17
     - +12
     - 104 cells to SLVT, 6 hold buffers

Revision A's ECO resized cells for setup and put a buffer on each of two nets
over the slew limit. One of them, ``net5812``, is the pick's clear of the 512
active bits, behind the group search. The new ``BUFx4f`` drove 22 loads of
28.8 fF in 102 ps, and the repair, which cannot see the wires of the split
net, thought the path met:

.. code-block:: text

   final report:  worst slack max -15.89, tns max -156.05
   pointer_onehot[4] -> ... -> place5814 -> place5812 (BUFx12f)
     -> eco_slew_buffer_114073 (BUFx4f) 102.1 -> active[369]/D   -15.9 (VIOLATED)

Revision B already ended with a pass on parasitics extracted after its
ECO, which swaps the data cells of paths under 15 ps of setup margin to SLVT
and repairs hold again. Revision A now runs the same pass (5ffce11), which
took it from -15.9 ps to +17.5 ps with 104 swaps, and only revision A's
stages from that pass on were run again.

Revision B's first run of that pass stopped at its last line with
``Ambiguous command name "s"``: ``flow/hold_b.tcl`` had been edited while the
pass was running, and OpenROAD reads its script as it goes. The stage was
run again from its own input.

Sign-off (``make signoff-a`` and ``make signoff-b`` with ``--record``):

.. code-block:: text

   setup/func/SS pass 0.017492 ns, u_sessions/u_interface_picker/current_row[84]$_DFF_P_/QN
     to u_sessions/u_interface_picker/output_interface[3]$_DFFE_PP_/D
   hold/func/FF pass 0.012013 ns, _126990_/QN to _126988_/SI
   SIGNOFF OPEN hessle_mre (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

A clean clone of 7fb9cee built both layouts from an empty build folder
(``make REVISION=a build/hessle_mre/3_5_scan_stitch.odb``, then ``make -j2
revision-a revision-b``, run ``rebuild_7fb9cee``). Its ``6_final.v`` and
``6_final.def`` are equal byte for byte to those of ``pick_count_a`` and
``pick_count_b``, and so are its text views to ``views/a`` and ``views/b``.
The stage-by-stage builds above are therefore what the committed files
make. Sign-off was not run again on the clone, and ``signoff run
--release`` was not run at this commit.
