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
B_SIGNOFF_ROW
==================  =========  =========  ========  ========  ===========

Wall times: floorplan 93 s, placement 930 s, scan stitching 52 s and copy 3 s,
tree 29 s, tree repair 283 s (2,730 hold buffers), global route 323 s (150),
detailed route 1,895 s (7 iterations, 20,142 markers after the first, none at
the end), extraction 33 s, ECO 2,163 s (317 hold buffers, eight flip-flops to SDFHx4, four slew buffers, 483 nets rerouted, one restart at DRT-1231), route fix 900 s (49 nets, none left after one round), final 138 s, GDS 16 s: 6,860 s, or 114 minutes, without the ECO that stopped. The views took about 4 minutes.

B's chains are A's, so each holds A's flip-flops of one strip, but B's
placement moved them: the direct hops of the eight chains add up to about
98,000 um against about 24,000 um in A, and chain 0 spans x = 2 to 147 um.
The chains shift at 10 ns, so this costs wire and no slack.

B_SIGNOFF_TEXT
