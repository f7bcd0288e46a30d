Hessle-MRE 1.0
==============

Release 1.0 hands over both outlines of the multicast replication engine,
built from the RTL frozen at 0027907 and checked by ``make signoff
SIGNOFF_FLAGS=--record`` at commit 37a558f (runs ``closure_a`` and
``closure_b2``). It is **not signed off**. The sign-off command ended
``SIGNOFF OPEN`` for both revisions, with every layout, timing, clock and
power check passing, and ``signoff run --release``, which allows nothing
open, ended ``SIGNOFF FAIL`` on both for the same four checks (bench,
coverage, mutants and gatesim). The release
goes on from these routed databases, which are the best that were built.

What is handed over, for each revision, is built by ``make views`` into
``build/hessle_mre/views/`` (revision A) and ``build/hessle_mre_b/views/``
(revision B), and the text views are in ``views/a/`` and ``views/b/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - ``6_final.gds`` of the revision's build, listed with its hash in
       ``views/manifest.txt`` of the build
   * - abstract
     - ``hessle_mre.lef``, with the reserved M7 tracks open from edge to edge
   * - timing models
     - ``hessle_mre_slow.lib``, ``hessle_mre_typical.lib`` and
       ``hessle_mre_fast.lib``, each written with one corner loaded
   * - netlist, parasitics
     - ``hessle_mre.v`` and ``hessle_mre_CORNER.spef`` (one set of
       extraction rules, so the three files are equal)
   * - constraints
     - ``hessle_mre_func.sdc`` and ``hessle_mre_shift.sdc``, self-contained
   * - pins
     - ``hessle_mre_pins.csv``: pin, direction, edge, layer, position, shape

``doc/integration.rst`` says how to read them, and gives the clock insertion
delay and the share of the IR-drop limit for both revisions.

Open in this release
--------------------

* The copy rate misses its goal in one order of requests: 1011.0 cycles per
  1,000 copies while the transmit reads old descriptor words of the bank that
  a run of links goes into (review R8-9, ``+test=fanout256 +seed=4``), and
  the transmit is refused 39 of 2,383 requests in the same window. The same
  run fails on both netlists, and coverage and mutants cannot run while it
  fails. Three trials did not close it (``runs/old_heads.rst``). With four
  single-port descriptor macros, one copy a cycle under every schedule needs
  a bound on the scheduler that the specification does not give.
* Revision B's hold margin is 1.6 ps at FF, on a path out of the record
  cache whose clock leaves the ECO split.

Each open check has its row in ``signoff/pending``, and the README gives the
figures of both revisions with their runs.
