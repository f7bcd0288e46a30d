Placement after the queues throughput fix
=========================================

``make place BUILD_DIR=build/trial2`` at commit b4b9585 (RTL of ada3f92), on
the planning outline of 206 x 172 um. The queues unit now has a free pool per
descriptor bank and deeper link queues, which brought every copy and transmit
figure of the bench to 1000.0 but added about 7,000 cells.

=====================  ==============  ==============
figure                 first_place     trial2
=====================  ==============  ==============
cells after placement  60,462          69,112
utilization            56.1%           59.7%
setup WNS (slow)       -0.243 ns       -0.282 ns
setup TNS (slow)       -219.4 ns       -294.8 ns
hold WNS (fast)        -0.009 ns       -0.008 ns
=====================  ==============  ==============

The violating endpoints, grouped by the units at both ends of the path
(``build/analysis/paths.tcl``, ideal clocks, placement parasitics)::

      1201    -282.4 u_queues/u_descriptor_store -> u_queues/u_descriptor_store
       594    -265.5 u_queues/u_transmit -> u_queues/u_descriptor_store
       181    -196.8 u_queues/u_record_store -> u_queues/u_descriptor_store
       237    -182.6 u_queues/u_descriptor_store -> u_queues/u_record_store
       296     -17.9 u_queues/u_interface_state -> u_queues/u_interface_state
         1      -5.3 u_sessions/u_interface_picker -> u_sessions/u_interface_picker

Every path worse than -20 ps runs through the descriptor store. The worst one
starts at the registered read bank (or the transmit's descriptor decision),
fans out through 21 loads and about 30 levels of logic, and ends at the
descriptor read-forward word: the new pools and link queues put their
forward selection and the free-list decisions in the same cycle as the read.
A record macro output also reaches a descriptor pool's list counter in one
cycle (-221 ps). The sessions, configuration and release units meet timing.

The fix is in the RTL: the forward selection and the pool decisions are to be
taken from registered state, as the record store already does. The floorplan
check also failed on utilization (59.7% at this outline) and on four macros
facing away from their logic (descriptor banks 0 and 2, record banks 0 and 2),
which the next floorplan changes.
