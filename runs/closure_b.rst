Closure of revision B: revision A's logic under a lower north edge
==================================================================

Revision B built by ``make REVISION=b gds views`` in the worktree of run
``closure_a``, from revision A's synthesized netlist, floorplan pins,
placement and scan chains (``flow/revision_b.mk``), seven threads in every
stage. The core is 235.01 x 176.04 um, 19.44 um lower than revision A's
(``make outline-b`` on ``closure_a``, ``doc/plan.rst``, Outline).

Trials and fixes on the way
---------------------------

* On the trial databases (``runs/closure_trial.rst``), sign-off's frozen
  check against revision A failed on 9,521 scan inputs: B stitched its own
  chains by position. B now keeps A's chains flip-flop for flip-flop
  (``flow/scan_copy.py``), and its placement starts from A's, each cell at its
  x and at its height scaled to the lower core (``flow/place_b.tcl``), so that
  A's chains stay near their strips. On the trial the scaled start cut the
  hop wire of A's chains in B's placement from about 119,000 to 83,000 um.
* The first copy found only 8,331 of 10,464 flip-flops in A's chains, because
  the final revision A has repair buffers on long hops; it now follows the
  chain through them.
* B's first ECO stopped at DRT-1231 (a scan input without an access point)
  after inserting 315 hold buffers. ``flow/eco_b.tcl`` removes the wires of
  that pin's net and starts the detailed route again, and gives a flip-flop
  that drives a net over the slew limit its strongest twin (eight nets after
  routing at 53%, all driven by flip-flops, against none in revision A).
* After the restart, that ECO ended with 43 router markers (19 shorts on M2,
  most of them at new hold buffers, and 24 spacing and end-of-line markers).
  A route-fix stage (``flow/route_fix.tcl``, revision B only) removes the
  wires of every net in a marker and routes them again, up to three rounds,
  and the final stage then reads its database.

Stages
------

==================  =========  =========  ========  ========  ===========
stage               setup WNS  setup TNS  hold      overflow  DRC markers
==================  =========  =========  ========  ========  ===========
after the tree      +0.003     0          +0.010
global route        -0.018     -0.19      +0.008    0
routed, extracted   +0.008                -0.010              0
after ECO and fix  +0.008     0          +0.011              0
sign-off           +0.0082    0          +0.0113             0
==================  =========  =========  ========  ========  ===========

Wall times: floorplan 93 s, placement 930 s, scan stitching 52 s and copy 3 s,
tree 29 s, tree repair 283 s (2,730 hold buffers), global route 323 s (150),
detailed route 1,895 s (7 iterations, 20,142 markers after the first, none at
the end), extraction 33 s, ECO 2,163 s (317 hold buffers, eight flip-flops to SDFHx4, four slew buffers, 483 nets rerouted, one restart at DRT-1231), route fix 900 s (49 nets, none left after one round), final 138 s, GDS 16 s: 6,860 s, or 114 minutes, without the ECO that stopped. The views took about 4 minutes.

B's chains are A's, so each holds A's flip-flops of one strip, but B's
placement moved them: the direct hops of the eight chains add up to about
98,000 um against about 24,000 um in A, and chain 0 spans x = 2 to 147 um.
The chains shift at 10 ns, so this costs wire and no slack.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at fbb1228 ran ``signoff run
signoff/hessle_mre_b.toml -j 7 --record`` beside revision A's run. It ended
``SIGNOFF FAIL``, 25 passed. Frozen (logic, ports and pin order against
revision A's final database), equiv (against revision A's synthesis), rtl,
slack, electrical, ir, routing, drc, lvs, power and goals passed::

    logic : 0 changes
    registers : 10464 of 10464 registers' next states proved equal to the synthesised netlist
    setup/func/SS : 0.008211 ns (at least 0)
    hold/func/FF : 0.011328 ns (at least 0)
    slew/func/SS : 0 pins over; worst u_queues/u_transmit/decide_handle[4]$_DFF_P_/SI 0.3177 ns (at most 0.32)
    drop/VDD : 1.4336 % (at most 2.5), 10 mV at u_sessions/u_session_tables/g_macro[0].g_present.u_session_tail_ram/u_macro
    drop/VSS : 1.3041 % (at most 2.5), 9.13 mV at u_queues/u_interface_state/u_interface_tail_ram/u_macro
    die_area_um2 : 43165 (at most 43166)

Clocks failed on the clock slew at TT::

    slew/func/TT : 70.201 ps (at most 60), u_queues/u_record_cache/g_entry[1].fanout[7]$_DFF_P_/CLK; 11 of 10464 pins over

The leaf of the record cache's entry-1 clock gate drives 14 flip-flops in B
(10 in A), which B's placement and ECO spread further; revision A reads
41 ps. Bench, coverage, mutants and gatesim are open with revision A's rows,
since the netlist and the bench are the same.

Clock-leaf split (run ``closure_b2``)
-------------------------------------

The flow's slow corner showed the cause on the final database. The four
entry gates of the record cache each end in a leaf buffer ``clkbuf_3_7__f``,
and all four stood at (194.6, 73) um while their 12 or 13 flip-flops lay near
(230, 40) um. The worst pin read 66 ps at the slow corner, with 18 ps of wire
delay behind a buffer whose own output slew was 26 ps, so a stronger buffer
would not have helped::

    13   16.5598   26.0217   26.9308 1374.9675 ^ clkbuf_3_7__f_u_queues/u_record_cache/g_entry[1].gated_clk/Y (BUFx12_ASAP7_75t_L)
                   66.0497   18.3890 1393.3564 ^ u_queues/u_record_cache/g_entry[1].fanout[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

``flow/eco_b.tcl`` now splits, inside B's ECO, every clock leaf with a
register clock pin above 50 ps at the slow corner. The loads fall into two
groups by position, the leaf buffer moves to the centre of one, and a twin on
the same input net stands at the centre of the other, so the path keeps its
depth. Revision A's worst pin reads 47.7 ps there and 41 ps in sign-off. On
B's routed database the ECO split the four leaves (4 to 9 loads moved to
each twin). Only the ECO and the stages after it ran again, at e76fc0e:

=====================  ============  ============
figure                 closure_b     closure_b2
=====================  ============  ============
clock slew at TT       70.2 ps       36.9 ps
pins over 60 ps        11            0
setup at SS            +0.0082 ns    +0.0085 ns
hold at FF             +0.0113 ns    +0.0016 ns
hold buffers in ECO    317           351
nets rerouted in ECO   483           550
route-fix nets         49            47
wire                   560,841 um    560,802 um
=====================  ============  ============

The routed layout of this run is ``doc/images/hessle_mre_b_routed.png``
(``flow/layout_picture.py`` on its GDS, M1 to M7 and the macro outlines).

Wall times: ECO 1,946 s (one restart at DRT-1231), route fix 833 s (none
left after one round), final 135 s, GDS 15 s, views about 6 minutes.

``make signoff SIGNOFF_FLAGS=--record`` at 37a558f, with revision A carried
over unchanged, gave ``SIGNOFF OPEN``, 26 passed, clocks among them::

    slew/func/TT : 36.945 ps (at most 60), u_queues/u_record_cache/g_entry[0].fanout[8]$_DFF_P_/CLK; 0 of 10464 pins over
    hold/func/FF : 0.001586 ns (at least 0), u_queues/u_record_cache/g_entry[1].len[5]$_DFF_P_/QN to u_queues/u_transmit/eg_rsp_len[5]$_SDFF_PN0_/D

The hold margin fell from 11.3 to 1.6 ps on a path out of the record cache,
whose clock arrival the split changed. It passes
with little to spare. The ECO's hold repair ran after the split but on
parasitics extracted before it, so it did not see the new leaf wires. Open are only bench, coverage, mutants and gatesim,
with revision A's rows (the old_heads miss, ``runs/old_heads.rst``).
``signoff run signoff/hessle_mre_b.toml --release`` at the same commit failed
on those four::

    SIGNOFF FAIL hessle_mre_b (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

The wire is 560,841 um against revision A's 498,068 um; most of the
difference is the copied chains.
