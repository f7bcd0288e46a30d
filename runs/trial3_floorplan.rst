Floorplan with the estimated outline and macros turned to their logic
=====================================================================

``make place BUILD_DIR=build/trial3``: the RTL of trial2 on a new floorplan.
The core grows from 206 x 172 um to the estimated outline of 226 x 188 um
(1.2:1), which gives about 48% utilization at the present cell area until the
outline is set at RTL freeze. Four macros that faced away from their logic in
trial2 now face west, where the arrival and the transmit lie: each descriptor
bank has a 12 um channel of its own to the west, and both record columns have
their pins to the west.

=====================  ==============  ==============
figure                 trial2          trial3
=====================  ==============  ==============
core                   206 x 172 um    226 x 189 um
utilization            59.7%           49.3%
setup WNS (slow)       -0.282 ns       -0.235 ns
setup TNS (slow)       -294.8 ns       -232.6 ns
hold WNS (fast)        -0.008 ns       -0.011 ns
flow-check             5 failures      1 failure
=====================  ==============  ==============

The remaining failure is the second session tail, which faced west while the
median of its connected cells lay 1.6 um east of its centre, in the gap
between the session and descriptor clusters where the arrival logic sits::

    FAIL orientation: u_sessions/u_session_tables/g_macro[1].g_present.u_session_tail_ram/u_macro (MX)
      has its pins on the west edge, but its logic lies to the east (median x 71.0 um, macro centre 69.4 um)

Both session tails now face east, into that gap. The timing of this run is
still set by the descriptor store, which the RTL change after it addresses.
