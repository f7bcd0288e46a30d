First placement of the RTL
==========================

``make place`` on the RTL of design.json, at the planning outline of
206 x 172 um (core 206.01 x 171.72 um after snapping, die 210.33 x 176.04 um).
Times are wall clock with four threads on a shared machine.

=================  ==========================================================
stage              result
=================  ==========================================================
synthesis          54,892 cells, 8,622 flip-flops, 39 clock gates, 6,950 um2 (77 s)
floorplan          18 macros placed by query, 931 taps, 5,858 end caps, 2,880 M6-M8 stacks, 1,096 reserved M7 tracks (99 s)
scan swap          8,615 DFFHQN to SDFH (3 s)
placement          60,462 cells, 0 detailed-placement failures, both supplies connected (1,043 s)
placed timing      setup WNS -0.243 ns, TNS -219.4 ns (slow); hold WNS -0.009 ns (fast), ideal clocks (50 s)
=================  ==========================================================

The report lines::

    setup_wns_ns -0.243
    setup_tns_ns -219.374
    hold_wns_ns -0.009
    Design area 19860 um^2 56% utilization.

The cell area is 40% above the planning estimate of 5,000 um2, so at this
outline utilization is 56.1% against the 48% target, and the outline has to
grow at RTL freeze (about 222 x 185 um for 48%). The floorplan check fails on
that and on the orientation of three macros, whose connected cells lie on
the side away from their pin edge:

======================================  ======  =============================
macro                                   orient  median x of its logic
======================================  ======  =============================
descriptor bank 0 (centre 109.5 um)     R180    87.5 um, to the west
descriptor bank 2 (centre 138.3 um)     R180    120.8 um, to the west
record bank 0 (centre 146.1 um)         MY      130.8 um, to the west
======================================  ======  =============================

These west members of facing pairs see logic that global placement put west
of the cluster rather than in the pair's channel. Either they turn to face
west or the channel has to draw that logic in; that was not tried yet.

Not run here: clock tree, routing and sign-off timing. The setup figure is
with ideal clocks, slow corner, 5% OCV (10% on the SRAMs) and 33 ps
uncertainty, and rests on the SRAMs' typical-only views, so it is an estimate.
