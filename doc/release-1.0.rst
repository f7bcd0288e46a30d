Hessle-MRE 1.0
==============

Release 1.0 hands over both outlines of the multicast replication engine,
built from the RTL frozen at 0027907 by ``make signoff`` at commit
fbb1228 (runs ``closure_a`` and ``closure_b``). It is **not signed
off**: the sign-off command ended ``SIGNOFF OPEN`` for revision A and
``SIGNOFF FAIL`` for revision B, and ``signoff run --release``, which allows
nothing open, was not run on either configuration in this session. The
release goes on from these routed databases, which are the best that were
built.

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
  a run of links goes into (review R8-9, ``+test=fanout256 +seed=4``). The
  same run fails on both netlists, and coverage and mutants cannot run while
  it fails. A fix needs RTL and layout.
* The bank_hog window no longer loads one record bank, so the arrival rate
  under that load is not measured.
* Revision B's clock slew is 70.2 ps at TT on 11 register clock pins against
  60 ps.

Each item has its row in ``signoff/pending``, and the README gives the
figures of both revisions with their runs.
