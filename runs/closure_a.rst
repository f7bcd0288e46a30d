Closure of revision A: the RTL of 0027907 from synthesis to GDS
================================================================

The RTL frozen at 0027907 (records kept out of a loaded bank, freed
descriptors' links dropped), built by ``make REVISION=a gds`` in a clean
worktree with ``build/`` linked to a folder under /var/cache. Seven threads
(``THREADS`` in ``flow/settings.mk``) in every stage. The build started at
commit 9a05607 and was stopped in the tree repair, when the trial showed that
routing and the ECO take about 8 ps of hold; it went on at 94a571f with the
hold margin at 12 ps, redoing the stages from scan stitching, and nothing was
rebuilt when the worktree moved to later commits (their changes touch no
stage input, which the stamps confirmed). Then ``make views``, ``signoff run
signoff/hessle_mre.toml -j 7`` and the project's own checks.

What changed from the second pass
---------------------------------

* RTL: the bank-queue fixes of 0027907 (65,593 cells against 63,571).
* Grid: M8 over every M6 strap and M6-M8 stacks every 1.08 um (c5c091d).
* Scan chains one clock branch after another, macros other than the record
  and descriptor banks clocked two tree levels early (d99a2db).
* Hold margin 12 ps in every repair (94a571f).

Stages
------

==================  =========  =========  ========  ========  ===========
stage               setup WNS  setup TNS  hold      overflow  DRC markers
==================  =========  =========  ========  ========  ===========
after the tree      -0.020     -0.61      +0.010
global route        -0.007     -0.03      +0.009    0
routed, extracted   +0.0125               -0.003              0
after the ECO       +0.013     0          +0.011              0
sign-off            +0.0125    0          +0.0106             0
==================  =========  =========  ========  ========  ===========

Figures in ns, setup at SS and hold at FF, from the flow's own OpenSTA
sessions and the last row from ``signoff run``. Wall times (``stage_times.txt``):
synthesis 65 s, floorplan 119 s, scan swap 2 s, placement 1,040 s, scan
stitching 62 s, tree 38 s, tree repair 335 s, global route 244 s, detailed
route 2,072 s (7 iterations, 20,438 markers after the first, none at the
end), extraction 39 s, ECO 1,091 s, final 168 s, GDS 21 s: 5,296 s, or 88
minutes. The views took about 5 minutes and the sign-off run 1,402 s.

Timing by class
---------------

Setup. The worst path at SS in both modes ends on the write enable of a
session-head register file, which is clocked two tree levels early::

    setup/func/SS : 0.01251 ns (at least 0), u_sessions/u_group_config/config_group[0]$_DFFE_PP_/QN
      to u_sessions/u_session_tables/g_macro[0].g_present.u_session_head_ram/u_macro/wen_in

It came out of the tree at -20 ps and was mended by setup repair at global
route and on the routed database. The macro lead costs these paths what it
gives the paths out of the macros. The record and descriptor banks, whose
address paths were 75 ps short when clocked early, keep register depth.

Hold. The ECO found -2.9 ps after routing and inserted 373 buffers with the
12 ps margin; sign-off reads +10.6 ps at FF in both modes, at a record bank's
write data. Before any repair, on placement parasitics at the fast corner, the
misses were (``scripts/hold_endpoints.tcl`` on ``4_1_cts_tree.odb``):

=================  ==========================  ==========================
endpoint           mode ``func``               mode ``shift``
=================  ==========================  ==========================
macro input        162, worst -39.0, -2.5 ns   29, worst -13.0, -0.1 ns
register data      131, worst -104.6, -4.1 ns  130, worst -174.2, -7.4 ns
scan input         60, worst -123.1, -0.7 ns   52, worst -20.0, -0.3 ns
output port        none                        2, worst -36.1, -0.07 ns
=================  ==========================  ==========================

The repairs added 3,120 hold buffers in all (2,600 after the tree, 147 at
global route, 373 in the ECO), against 3,822 in the second pass at a 5 ps
margin. ``scripts/hold_buffers.py`` on the final database finds them in 2,266
chains: 1,278 feed logic on the way to an endpoint, 621 end on scan inputs,
228 on macro inputs, 103 on register data and 36 on both scan inputs and
logic. Most scan-input buffers now serve the margin rather than a miss: 60
scan inputs missed at 0 ps, and a direct QN-to-SI hop sits within 12 ps.

Slew and capacitance. None over at any corner in either mode; the worst slew
is 0.2958 ns at SS and 0.3091 ns at FF against 0.32 ns, the worst load
16.9 fF at SS against 23.04 fF. The ECO found no net over the slew limit.

Router and deck markers. Detailed routing ended with none, and the ECO's
reroute of 150 nets ended with none. Sign-off's routing check found no open,
short or rule violation, and its deck ran 258 rules with only the markers of
the 14 rules that stock blocks break too; LVS traced every net clean.

Sign-off
--------

``signoff run signoff/hessle_mre.toml -j 7``, started at 3e089ad, ended ``SIGNOFF
FAIL``, 24 passed. Slack, electrical, clocks, ir, power, routing, drc, lvs,
placement, macros, grid, equiv, rtl, structure, crossings, size, sdc,
constrained, exceptions, corners, parasitics and goals passed::

    drop/VDD : 1.445 % (at most 2.5), 10.1 mV at u_sessions/u_session_tables/g_macro[0].g_present.u_session_tail_ram/u_macro
    drop/VSS : 1.1936 % (at most 2.5), 8.36 mV at u_queues/u_refcount/g_macro[0].u_refcount_ram/u_macro
    port_skew/func/SS/clk : 0.032469 ns (at most 0.05555)
    slew/func/TT : 40.986 ps (at most 60)
    total : 126.8 mW on the run test=workload,seed=1, mode func, corner TT

The bench run ``+test=fanout256 +seed=4`` fails in its old_heads window (copies
at 1011.0 cycles per 1,000, review R8-9), on the RTL and on both netlists,
which stops coverage and mutants; these are listed in ``signoff/pending``.
``rebuilt`` failed because the committed views were still the trial's, and
``record`` because cells, area, endpoints and wire moved with the new RTL; the
views were then committed from this build and the record is renewed by the
run of ``make signoff``.

``make signoff SIGNOFF_FLAGS=--record`` at fbb1228 then rebuilt nothing (the
stage stamps were unchanged), ran both revisions' sign-off side by side and
the own checks of both. Revision A ended ``SIGNOFF OPEN``, 25 passed, with
rebuilt passing on the committed views and bench, coverage, mutants and
gatesim open on the listed old_heads run; the figures are in
``runs/signoff.csv``.

``make signoff SIGNOFF_FLAGS=--record`` at 37a558f, after the bank_hog window
was rebuilt and revision B's clock leaves were split, again rebuilt nothing
of revision A. Revision A ended ``SIGNOFF OPEN``, 25 passed, with the same
slack, clock and IR figures. The bench's worst arrival figure is now the
bank_hog window's 1175.5 cycles per 1,000, on the RTL and both netlists.
``signoff run signoff/hessle_mre.toml --release`` at the same commit ended
``SIGNOFF FAIL``, 26 passed, failed on the four open checks, since a release
allows nothing open::

    SIGNOFF FAIL hessle_mre (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Own checks
----------

* ``make flow-check``: utilization 46.5% placed, every rule held; the damaged
  case is caught.
* ``make scan-check``: eight chains of 1,308, every chain shifts.
* ``make target-check``: 47.92% routed (band 46 to 50), SLVT 0.31% (213 of
  68,171 cells), core 1.202 and die 1.198, every pin on its edge.
* ``make clock-check`` at SS: registers mean 345.6 ps, skew 90.5 ps; macros
  mean 323.2 ps, skew 85.6 ps (two levels early on 10 of the 18); ``clk_axi``
  335.8 ps, skew 4.3 ps. At FF: registers 209.1 ps, macros 196.9 ps.
* ``make four-state``: 21 control outputs known in 429 cycles after reset,
  ``scan_out[4]`` included.
* Every damaged case of these checks was reported.
