Hessle-MRE 1.2
==============

The change of this release is now part of the RTL, and revisions A and B are
laid out from it (README). The two ECO levels below, their flow and their
sign-off configurations run at commit ffffdf6, outside the build and CI, and
were not released: their ``make signoff`` from an empty build folder and
their ``signoff run --release`` were not run.

Release 1.2 adds functional ECO 1 to both routed revisions: a request for an
empty interface no longer reads a descriptor bank (review R8-10). The frozen
RTL and testbench are unchanged, and the flow still builds release 1.1's
revisions A and B (revision A's final netlist byte for byte, run
``release12_base``). The change is a patch applied to a copy of the sources,
and an ECO stage applies its netlist difference to each revision's routed
database of release 1.1, which gives two more levels, ``hessle_mre_eco1`` (from
revision A) and ``hessle_mre_b_eco1`` (from revision B after its hold pass).

Revision A's ECO level (run ``eco1_a``, built at 961884a on the bases that
run ``release12_base`` rebuilt from an empty build folder) ends ``SIGNOFF
OPEN`` with 27 checks passed (run ``eco1_a_signoff`` at 6d63623). Only the
two listed bench runs are open, ``+test=old_heads +seed=4`` (review R8-9,
1011.0) and ``+test=bank +seed=6`` (review R8-8, 1670.0), and the bench,
coverage, mutants and gatesim checks that they hold open. ``+test=fanout256
+seed=4`` passes with its empty_polls window at 1000.0 on the patched RTL,
the patched synthesis and the final netlist. Setup is +0.0198 ns and hold
+0.0120 ns; ``frozen`` passes with its 171 listed cells and the goals on the
size of the change are met (591 cells added, 154 removed, 17 moved, 1,895
nets rerouted). Every own check of the level passes (``runs/eco1.rst``).

Revision B's ECO level (run ``eco1_b``, built at 7a134f4 on the same
bases) ends ``SIGNOFF OPEN`` with 27 checks passed and the same
four checks open on the same two listed runs; setup is +0.0206 ns and hold
+0.0113 ns, ``frozen`` passes with its 146 listed cells, and the goals are
met (600 cells added, 129 removed, 17 moved, 1,812 nets rerouted; run
``eco1_b_signoff`` at 0955cd3). Its new cells are kept two sites apart from their neighbours: without that its first route
kept 394 violations in the channels between the north macros (run
``eco1_b_route``). Every own check of the level passes, ``make
fixed-edge-check`` against revision A among them.

The block is **not signed off** at any level.

Changes from 1.1
----------------

The change
  ``eco/eco1_empty_interface.patch`` lets the head stage read the bank only
  while the non-empty flag of the request's interface is set, selected 256
  to 1 from the head stage's interface register. Each bank splits a request
  for its word from the macro read, so a cycle that skips the read can still
  pop a waiting link and the forward compare still sees it. No flip-flop,
  clock gate or scan cell is added, and the ports give the same responses in
  the same order with the same latency (``doc/plan.rst``, Functional ECO 1).
  The empty_polls window of ``+test=fanout256 +seed=4`` goes from 1,039.5 to
  1,000.0 cycles per 1,000 copies on the patched RTL, the patched synthesis
  and both ECO netlists.

Bench
  The patched bench runs latency and reset_axi as one run and gives the
  old_heads window (review R8-9, 1,011.0) a run of its own, so the fanout256
  run passes and only the old_heads run is listed. The dead_links phase holds
  bank 0 with reads of old words instead of empty-interface reads, and a new
  probe check follows every read that leaves the macro alone. The frozen and
  patched benches both have the arrival_tails phase of ``+test=bank`` (review
  R8-8), which fails the arrival limit at 1,670.0 cycles per 1,000 and is
  listed (``runs/arrival_tails.rst``).

The ECO stage
  ``flow/eco_diff.py`` matches the patched synthesis to the routed netlist by
  function with registers, macros and ports as cut points, and adds only the
  logic beyond the matched frontier (523 gates for 52 changed endpoints;
  review ECO1-2). The new logic is buffered and sized on placement
  estimates, legalized with every base cell locked, its nets rerouted
  incrementally, and setup, hold and slew are repaired on extracted
  parasitics (review ECO1-1). Nets that the difference creates get route
  guides of their own where the incremental global router gave them none.
  On revision B the new cells are kept two sites apart from their
  neighbours and out of the channels between the north macros. Each level has its own sign-off configuration
  with the locked limits, a ``[frozen]`` table against its base with each
  removed and moved cell listed, and goals on the size of the change.

Views
  The ECO levels' text views are in ``views/a_eco1/`` and
  ``views/b_eco1/``, beside release 1.1's (``doc/integration.rst``, ECO
  levels).

Flow
  ``make signoff`` now writes the patched copy's design file before the ECO
  sign-off runs, which read it, and a make called from an ECO make keeps
  the ECO level's build folder, so that the ECO levels' own checks read
  their own databases.

Hand-off
--------

Release 1.1's databases and views stay the hand-off: revision A from run
``closure_a`` and revision B from run ``closure_b4``, with ``views/a/`` and
``views/b/``. The ECO levels (``build/hessle_mre_eco1/`` and
``build/hessle_mre_b_eco1/``, rebuilt by ``make REVISION=a|b ECO=eco1 gds
views``) and ``views/a_eco1/`` and ``views/b_eco1/`` may be taken for a chip
team's trial, but release 1.2 hands over no level until the items below are
closed.

Open in this release
--------------------

* ``make signoff`` has not run through all four levels from an empty build
  folder at one commit: on this machine that takes about 7.5 hours, and no
  run of that length has finished yet. A run started at 961884a rebuilt
  revision A's base byte for byte (``6_final.v`` sha256 ``78d67139``, as in
  release 1.1) and had not finished revision B's base when this note was
  written.
* ``signoff run --release`` has not been run on any level of release 1.2;
  with the listed runs open it cannot pass.
* The listed misses of release 1.1 that the ECO does not change:
  ``+test=old_heads +seed=4`` at 1,011.0 copy cycles per 1,000 (review
  R8-9) and ``+test=bank +seed=6`` at 1,670.0 arrival cycles per 1,000
  (review R8-8, ``runs/arrival_tails.rst``), which hold bench, coverage,
  mutants and gatesim open on every level.
* Revision A's ECO level was built at 961884a and signed off at 6d63623,
  revision B's built at 7a134f4 and signed off at 0955cd3. The route script
  changed after the first (7a134f4, steps that run only on revision B) and
  its comment after both, so neither level was built again at main's head;
  a ``make signoff`` run from an empty build folder would build both
  there.
* The open items of release 1.1 that this release does not touch (M7 lane
  guides for OpenROAD's global router, revision B's scan hops, the early
  arcs' transition tables, one SPEF for all corners) stand as
  ``doc/release-1.1.rst`` gives them.

Each open check has its row in ``signoff/pending``, and the README gives the
figures of every level with its run.
