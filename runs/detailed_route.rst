Detailed route to GDS
=====================

``flow/route.tcl``, ``flow/finish.tcl`` and ``flow/stream_gds.py`` on the
second global route of ``global_route.rst``, four threads, 64 router
iterations at most. Times are wall clock on the shared machine.

=========================  ===========
stage                      time
=========================  ===========
scan stitching             82 s
clock tree                 about 300 s
repair after the tree      269 s
global route and hold      297 s
detailed route             5,958 s
filler, extraction         206 s
GDS                        23 s
=========================  ===========

Pin access took about 12 minutes and the first two router iterations about
28 minutes each. The violations then fell quickly and stayed at two from the
fourth iteration to the last::

    0th 15869, 1st 1937, 2nd 1033, 3rd 21, then 2 until the 64th

Both are M4 spacing at y = 44.16 um, where the upper record banks stand flush
on the lower ones. The wire into the lowest pin of the upper macro
(``bank_read_body[0]``) comes too close to the lower macro's M4
obstruction::

    violation type: Metal Spacing
        srcs: inst:u_queues/u_record_store/g_bank[0].u_record_ram/g_256x64.u_macro
              net:u_queues/u_record_store/g_bank[2].u_record_buffer/bank_read_body[0]
        bbox = (156.6100, 44.1600) - (156.6340, 44.2080) on Layer M4

No router setting will move that pin, so the fix is a gap between the two
rows of the record group in the floorplan. The routed database has 446.8 mm
of signal wire (M3 carries 40%, M7 under 1 mm) and 642,528 vias.

Extracted timing, one corner at a time:

==================  =============  ====================================
figure              value          worst
==================  =============  ====================================
setup WNS (SS)      -0.292 ns      clock-gate enables, as after the tree
setup TNS (SS)      -320.5 ns
hold WNS (FF)       -0.002 ns      ``pb_ntf_group[5]`` into a session tail macro
router violations   2              M4 spacing at the record banks
instances           488,704        fillers included
design area         20,455 um2     58% (cells and macros, no fill)
==================  =============  ====================================

The first final run printed a setup WNS of -0.016 ns and a hold WNS of
-0.045 ns. Extraction in a session with both corners loaded annotates one of
them only, so the stage now reads the SPEF back for each corner, after which
its figures match sessions with one corner loaded.

Clock arrivals on the extracted database (``make clock-report``), in ps:

=======  ======  =========  =====  =====  =====  =====
clock    corner  sinks      min    mean   max    skew
=======  ======  =========  =====  =====  =====  =====
clk      SS      registers  294.2  333.1  394.0  99.8
clk      SS      macros     332.4  345.8  357.8  25.4
clk_axi  SS      registers  329.7  333.2  336.7  7.0
clk      FF      registers  183.3  207.5  265.8  82.5
clk      FF      macros     203.2  213.3  221.5  18.3
clk_axi  FF      registers  201.8  205.1  207.8  6.0
=======  ======  =========  =====  =====  =====  =====

``make scan-check`` passed on ``6_final.v`` (every chain shifts, lengths
1,078 and 1,079), and ``make scan-check-bad`` caught every break of
``tests/cases/scan_broken.json`` on the same netlist.

Not run: the sign-off command (its configuration names ``build/hessle_mre``,
and this run was made in its own build folder), the KLayout deck on the GDS,
and any timing repair after the route, so the 2 ps of hold at the fast
corner are still open.
