Global route of the first clock-tree database
=============================================

``flow/global_route.tcl`` on ``4_cts.odb`` (see ``clock_tree.rst``), four
threads. Signals route on M2 to M7 and clocks on M4 to M7. The platform's
stock adjustment is 0.25 on every layer. Here M2 gets 0.50 and M3 0.30,
where the cell pins crowd, M4 to M6 get 0.15, and M7 gets none, since every
third M7 track is already an obstruction in the database.

The first run routed with no overflow at 18% usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              432254        182496           42.22%             0 /  0 /  0
    M3              787489        306354           38.90%             0 /  0 /  0
    M4              739015        127356           17.23%             0 /  0 /  0
    M7              652389          1449            0.22%             0 /  0 /  0
    Total          4167800        757948           18.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 553432 um

Global-route parasitics left 3 ps of hold at the fast corner (187 endpoints
within the 5 ps margin, most at SRAM data inputs), so the stage now repairs
hold after the route and routes the moved nets again incrementally. The
second run added 164 buffers and routed with no overflow.

=====================  ==========  ==========
figure                 first run   second run
=====================  ==========  ==========
overflow               0           0
setup WNS (SS)         -0.326 ns   -0.327 ns
setup TNS              -407.9 ns   -415.0 ns
hold WNS (FF)          -0.003 ns   +0.002 ns
antenna violations     0           0
stage time             214 s       297 s
=====================  ==========  ==========

The setup loss from the tree's placement estimate (-0.298 ns) to global
route is 29 ps. The stage takes the overflow from the congestion table that
the first route prints; the incremental route prints none, so a rise in
overflow from the hold buffers would only show at detailed routing. M7
carries almost nothing, so the reservation costs this block no routability,
and the adjustments were not tuned further.
