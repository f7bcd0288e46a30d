Closure trial: the new grid and the scan rule on the frozen RTL of a917c88
=========================================================================

Both revisions were built once more from the RTL frozen at a917c88, to try
the closure's flow before the bank-queue fixes arrived: revision A at commit
c5c091d (seven threads, ``build-trialA``) and revision B at c542d9b from A's
netlist and floorplan (four threads, ``build-trialB``). Then ``signoff run
signoff/hessle_mre.toml --only power,ir,layout,timing -j 4`` on revision A.
Neither build is signed off, and their netlists are older than the present
RTL. They served to judge the grid, the hold margin and the causes of the
hold buffers, and to try revision B's floorplan, pin copy and fixed-edge check.

Revision A
----------

==================  =========  =========  ========  ========
stage               setup WNS  setup TNS  hold      overflow
==================  =========  =========  ========  ========
after the tree      +0.004     0          +0.003
global route        -0.065     -6.44      +0.002    0
routed, extracted   -0.086                -0.006
after the ECO       +0.003     0          -0.002
==================  =========  =========  ========  ========

Figures in ns from the flow's own OpenSTA sessions (setup at SS, hold at FF).
Times: synthesis 48 s, floorplan 102 s, placement 727 s, scan stitching 52 s,
tree 31 s, repair 322 s (3,776 hold buffers), global route 319 s (134 more),
detailed route 1,865 s, extraction 35 s, ECO 1,069 s (71 hold buffers, 112
nets rerouted), final 126 s, GDS 17 s, 79 minutes in all.

The sign-off run passed placement, grid, macros, power, electrical, parasitics,
corners, clocks, constrained, sdc and exceptions, and failed hold by 2.3 ps::

    fail hold/func/FF: -0.002333 ns (at least 0), u_queues/u_transmit/finish_last[0]$_DFF_P_/QN
      to u_queues/u_interface_state/u_interface_head_ram/u_macro/wdata_in[52];
      4 of 22275 endpoints miss, by 0.004683 ns in all

The ECO had repaired hold to +5.0 ps on its own parasitics; its placement of
the new buffers and the reroute of 112 nets then took 7 ps, and routing had
taken 8 ps before it (+2 ps at global route, -5.9 ps routed). The hold margin
of every repair went from 5 to 12 ps (commit 94a571f).

IR drop
-------

The grid of c5c091d puts an M8 strap over every M6 strap (5.4 um pitch, was
10.8) and an M6-M8 stack every 1.08 um (was 2.16), four times the cuts::

    Net              : VDD
    Total power      : 1.26e-01 W
    Worstcase IR drop: 1.01e-02 V
    Percentage drop  : 1.44 %

VSS dropped 1.19%. The second pass had 2.52% and 2.04% on the older grid. The
worst node has moved from the session tail register file's stacks to the
register files' own supply rails: the five lowest voltages on VDD are at the
session tail, reference count and interface tail register files (0.6899 to
0.6916 V), whose current reaches M5 through the one or two M5 straps that
cross each 8.36 um wide macro. The margin is 1.06 points of the 2.5% limit.
The macro power (2 mW for each register file) is the locked estimate.

Hold buffers by cause
---------------------

``scripts/hold_endpoints.tcl`` counts the hold misses before repair by mode
and by what the path ends on, at the fast corner on placement parasitics,
and ``scripts/hold_buffers.py`` counts the buffers of a database by what they
feed. On the trial's tree (c5c091d), before repair:

=================  ==========================  ==========================
endpoint           mode ``func``               mode ``shift``
=================  ==========================  ==========================
macro input        772, worst -51.6, -19.9 ns  130, worst -24.3, -0.9 ns
register data      123, worst -113.2, -4.1 ns  125, worst -148.2, -6.5 ns
scan input         399, worst -135.1, -5.5 ns  24, worst -168.7, -1.1 ns
=================  ==========================  ==========================

Each cell gives the endpoints that miss, the worst slack in ps and the sum.
The repair then added 3,776 buffers in 2,408 chains. Of the chains, 662 end
only on macro inputs and 578 only on scan inputs, 125 feed both scan inputs
and logic, 961 feed logic on the way to an endpoint and 77 end on register
data pins. Macro inputs and scan inputs dominate, and both had a cause in the
tree rather than in the paths:

* Every macro input needs 50 ps of hold, and the macros were clocked with the
  registers. Clocking the macros two levels early, all but the record and
  descriptor banks, whose address paths lost 75 ps of setup that way, left
  221 macro-input misses (-4.8 ns in all) on the same placement.
* A chain stitched by position hops between clock-gate branches up to 60 ps
  apart. Stitched branch by branch, the misses fell to 37 in ``func`` and 28
  in ``shift`` (worst -21 ps in ``shift``).

These two changes are in commit d99a2db. The register-data class is left to
the repair; its worst paths cross between gated branches of the tree.

Revision B
----------

Revision B's floorplan copied the 166 west, east and south pins of A's
floorplan exactly and moved the 114 north pins down with the edge; the
fixed-edge check passed on the two floorplans and reported each of its three
damages (a pin moved by one track, a north pin moved past its neighbour, two
reserved M7 tracks removed). After the tree setup was +0.002 ns and hold
+0.004 ns, at global route -0.005 ns with no overflow. ``make flow-check`` on
B's placement failed on two macro orientations: the logic of descriptor bank
3 and of session tail register file 1 lay on the side away from their pins
(median x 196.5 um against the macro's centre at 187.8 um, and 74.0 against
81.5), where A's placement had it on the pin side.
