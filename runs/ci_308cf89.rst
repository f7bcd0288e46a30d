CI run on a clean checkout of 308cf89
=====================================

``bash .ci/run`` (``make ci``) in a fresh clone of commit 308cf89 with an
empty HOME, eight threads for OpenROAD and six cores for the sign-off
command. Every step passed::

    ci: model-tests passed in 1 s
    ci: place passed in 1850 s
    ci: early passed in 156 s
    ci: flow-check passed in 20 s
    ci: flow-check-bad passed in 22 s
    ci: function (lock, design, bench, mutants) passed
    6 passed, 0 failed

The function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 306 s
    figures: bench_arrival_cycles_per_k=1000.4 bench_transmit_cycles_per_k=1000
      bench_copy_cycles_per_k=1000 bench_arrival_latency_cycles=11 bench_transmit_latency_cycles=5

The placement at the estimated outline of 226 x 188 um (``3_place_summary.txt``,
slow corner for setup and fast for hold, ideal clocks, 5% OCV, 10% on the
typical-only SRAM views, 33 and 8 ps of uncertainty)::

    setup_wns_ns -0.032
    setup_tns_ns -0.898
    hold_wns_ns -0.010
    cells 69077
    Design area 21065 um^2 49% utilization.

====================  ==========  ==========  ==========
figure                trial2      trial3      ci_308cf89
====================  ==========  ==========  ==========
setup WNS             -0.282 ns   -0.235 ns   -0.032 ns
setup TNS             -294.8 ns   -232.6 ns   -0.898 ns
utilization           59.7%       49.3%       49.3%
flow-check failures   5           1           0
====================  ==========  ==========  ==========

The setup figure is within 5% of the period (55 ps) at placement. It rests on
the SRAMs' typical-only timing views, so it is an estimate until the tree and
routing are in. The flow check passed: 10,135 scan flip-flops, 18 macros, 15
channels and 1,200 reserved M7 tracks. Stage times: synthesis 112 s, floorplan
169 s, placement 1,498 s, report 60 s. The whole run took about 35 minutes,
over the 20 that CI aims at, most of it in timing-driven global placement.
Not run here: coverage (run on its own at this commit: 99.3% of lines and
98.4% of branches), the clock tree, routing and the whole sign-off.
