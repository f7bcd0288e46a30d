Netlist difference of the functional ECO
========================================

A functional ECO is applied to a routed database whose netlist names only
registers, macros and ports. ``flow/eco_diff.py`` finds what the patched
synthesis adds by function, and ``flow/eco_apply.py`` writes it into the
database. Both were run on the old_heads trial's attempt 3 and on the ECO 1
patch (``eco/eco1_empty_interface.patch``, whose RTL part is the same at
commits 68d34e5 and 9f02be1), each synthesized with ``flow/synth.tcl``,
against three databases built from the release 1.1 netlist.

How the difference works
------------------------

Both netlists are simulated on the same random values of their cut points:
register states, macro outputs and input ports, with ``scan_en`` held at 0.
Registers pair by instance name without yosys's cell suffix (``$_DFF_P_``),
which the scan swap keeps. The 67 registers that synthesis leaves unnamed
(recoded state machines among them) are renumbered by any change to the RTL,
so they are paired by the function of their data input, with the unpaired
registers of one colour sharing a state until each colour holds one register
on each side. Every endpoint (register next state, macro input pin, clock
gate enable, output port) is then compared.

From each changed endpoint we walk back through the patched netlist and stop
at the first net whose signature is that of a database net, or its
complement (then an inverter is added). Only the gates beyond that frontier
are copied. Where several database nets share a signature, the one whose
driver has the same function and matched inputs is taken, then the one of
the same name, then one not behind a buffer. A signature with fewer than 8
ones or zeros matches only with such a structural confirmation.

A round has 32,768 patterns in eight equal regions: uniform values; four
regions that follow a per-pattern base value with rare flips (one in 4, 8,
32, 128), so that wide ANDs and compares of two registers come out true; and
three in which each word (register, port or macro bus) takes zero, all ones,
a value below 4 or a uniform value, so that counters meet the small
constants they are compared with. The default is 8 rounds (262,144 patterns).

Rare differences
----------------

The first version used 8,192 uniform and biased patterns and found 48
changed endpoints on attempt 3. With 32,768 it found 50. The missing ones
are the pools' ``refill_pending`` registers, whose grant needs an empty fresh
count, a non-empty list, a low recycle count and an empty overflow at once.
While the register names still carried the cell suffix, which hid their bit
index, registers did not form words. The refill registers then differed in
1 to 6 of 262,144 patterns, and the self-check of the first ECO database
(seed 2) found two of them still changed. With the words they differ in 9 to
14, and all 52 endpoints are found.

More patterns only move that limit. The difference therefore never matches
a patched net that lies downstream of newly added logic. Such nets are
rebuilt from the patched gates, and so is every endpoint whose patched cone
runs through new logic, even where it compares equal on every pattern. The
rule is applied until no such match is left (three or four passes). Before
the words it caught the two refill registers that the patterns missed. On
attempt 3 it rebuilds 43 endpoints (mostly the banks' ``read_address_q``)
for 99 more cells, and on ECO 1 three ``wd_in`` bits.

Running it
----------

The runs below used a make target of commit cef127e that took the start
database, the patched netlist and a folder (``make eco-diff-check
ECO_START_DB=... ECO_PATCHED=... ECO_DIR=...``). It wrote ``start.v`` from
the database, ``change.json`` and ``report.txt``, ``eco.odb``, ``eco.v`` and
``apply_report.txt``, and the self-check under ``check/``. That target has
since been replaced by the ECO stage of each level (``make REVISION=a|b
ECO=eco1 gds``, ``flow/eco1_stages.mk``), which runs the same two scripts on
the level's base database into ``build/hessle_mre[_b]_eco1/eco/``, and by
``make REVISION=a|b ECO=eco1 eco-check``, the self-check on the level's
final netlist. ``make eco-diff-check-bad`` is unchanged. The change list
holds the new cells with their connections, the pins to reconnect, the cells
left without a load and the nets touched.

Results
-------

Databases: revision A's and revision B's ``6_final.odb`` of release 1.1, and
``3_5_scan_stitch.odb`` of a rebuild of revision A from the same netlist
(sha256 ``aaf929be`` of ``1_synth.v``), each copied before the change. Every
run is ``make eco-diff-check`` at commit cef127e: 8 rounds of
32,768 patterns, seed 1, and the self-check seed 2. No match was ambiguous
(two database nets of different roots with one signature) in any run.

==========  ==========  =======  =======  =====  =======  ============  ============
patch       database    changed  rebuilt  added  removed  pins rewired  nets touched
==========  ==========  =======  =======  =====  =======  ============  ============
attempt 3   A final     52       43       1,876  359      95            3,191
attempt 3   B final     52       43       1,876  354      95            3,188
attempt 3   A scan      52       43       1,876  338      95            3,191
ECO 1       A final     52       3        523    154      55            962
ECO 1       B final     52       3        523    129      55            967
ECO 1       A scan      52       3        523    131      55            962
==========  ==========  =======  =======  =====  =======  ============  ============

Every self-check found 0 changed endpoints. The nets touched are those that
``eco_apply.py`` lists in ``nets_touched.txt``: new nets, and existing nets
that gained or lost a pin. The cells added are the same on every database:
177.1 um2 for attempt 3 and 45.1 um2 for ECO 1 (SS Liberty). The cells
removed take 22.3 to 22.5 um2 and 8.5 um2.

The 52 changed endpoints of ECO 1 are those that the plan names: each
descriptor macro's ``ce_in``, ``we_in`` and ``addr_in[7:0]``, and each
bank's ``queue_pop``, ``spill_pending`` and ``refill_pending``. Three
``wd_in`` bits are rebuilt as well. The new cells are copies of the patched
synthesis's cells, mostly x1 LVT, and are placed at the centroid of the pins
that they connect to (the mean of the centroids of each net's other pins),
inside the core, status PLACED. Every clock pin of a
register, clock gate and macro (10,529) keeps its source.

Runtimes: the difference 51 to 64 s, ``eco_apply.py`` 12 to 16 s, the netlist
of a final database 5 s, a whole ``make eco-diff-check`` about 2.5 minutes.
A self-check of 32 rounds (1,048,576 patterns, seed 3) on the ECO 1 result
of revision A took 143 s and found no changed endpoint, as did one on the
attempt 3 result with the version before the words (178 s).

The base netlist against itself, against the scan-stitched database and
against both final databases gave 0 changed endpoints of 12,778 (39 to
47 s). The rebuild of revision A went on to a ``6_final.odb`` that is
byte for byte the one of release 1.1, and ECO 1 on it gave the figures of
the first ECO 1 row.

The check fails as it should: the unchanged database of revision A against
the ECO 1 netlist reports 52 endpoints and exits 1, and ``make
eco-diff-check-bad`` (the base netlist with one gate changed to another
function, one input of bank 2's ``ce_in`` gate moved and one register
clocked from a clock gate, ``tests/cases/eco_diff_bad.json``) reports 11
endpoints and the clock, among them the three failures that the case
expects.

Not run in these runs: legalization, routing and repair of the new cells, and
sign-off's ``equiv`` of the result, which is the proof. Those are in the ECO
runs (``runs/eco1.rst``).
