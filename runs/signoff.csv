name,figure,value
hessle_mre,bench_arrival_cycles_per_k,1003.8
hessle_mre,bench_arrival_latency_cycles,11
hessle_mre,bench_copy_cycles_per_k,1000
hessle_mre,bench_transmit_cycles_per_k,1000
hessle_mre,bench_transmit_latency_cycles,5
hessle_mre,cell_area_um2,10375.3
hessle_mre,core_area_um2,45939.4
hessle_mre,die_area_um2,47817.7
hessle_mre,excepted_endpoints,8
hessle_mre,exceptions,6
hessle_mre,hold_slack_ns,0.012013
hessle_mre,max_delays_ns,1.111
hessle_mre,period_ns,1.111
hessle_mre,power_mw,128.035
hessle_mre,setup_slack_ns,0.017492
hessle_mre,synth_cells,70112
hessle_mre,timed_endpoints,48320
hessle_mre,wire_length_um,527404
hessle_mre_b,bench_arrival_cycles_per_k,1003.8
hessle_mre_b,bench_arrival_latency_cycles,11
hessle_mre_b,bench_copy_cycles_per_k,1000
hessle_mre_b,bench_transmit_cycles_per_k,1000
hessle_mre_b,bench_transmit_latency_cycles,5
hessle_mre_b,cell_area_um2,10377
hessle_mre_b,core_area_um2,41370.8
hessle_mre_b,die_area_um2,43165.2
hessle_mre_b,excepted_endpoints,8
hessle_mre_b,exceptions,6
hessle_mre_b,hold_slack_ns,0.011725
hessle_mre_b,max_delays_ns,1.111
hessle_mre_b,period_ns,1.111
hessle_mre_b,power_mw,128.238
hessle_mre_b,setup_slack_ns,0.018487
hessle_mre_b,synth_cells,70112
hessle_mre_b,timed_endpoints,48320
hessle_mre_b,wire_length_um,593650
hessle_mre_b_eco1,bench_arrival_cycles_per_k,1002.5
hessle_mre_b_eco1,bench_arrival_latency_cycles,11
hessle_mre_b_eco1,bench_copy_cycles_per_k,1000
hessle_mre_b_eco1,bench_transmit_cycles_per_k,1000
hessle_mre_b_eco1,bench_transmit_latency_cycles,5
hessle_mre_b_eco1,cell_area_um2,9791.45
hessle_mre_b_eco1,core_area_um2,41370.8
hessle_mre_b_eco1,die_area_um2,43165.2
hessle_mre_b_eco1,excepted_endpoints,8
hessle_mre_b_eco1,exceptions,6
hessle_mre_b_eco1,hold_slack_ns,0.011328
hessle_mre_b_eco1,max_delays_ns,1.111
hessle_mre_b_eco1,period_ns,1.111
hessle_mre_b_eco1,power_mw,127.051
hessle_mre_b_eco1,setup_slack_ns,0.020562
hessle_mre_b_eco1,synth_cells,66057
hessle_mre_b_eco1,timed_endpoints,46136
hessle_mre_b_eco1,wire_length_um,569135
hessle_mre_eco1,bench_arrival_cycles_per_k,1002.5
hessle_mre_eco1,bench_arrival_latency_cycles,11
hessle_mre_eco1,bench_copy_cycles_per_k,1000
hessle_mre_eco1,bench_transmit_cycles_per_k,1000
hessle_mre_eco1,bench_transmit_latency_cycles,5
hessle_mre_eco1,cell_area_um2,9769.24
hessle_mre_eco1,core_area_um2,45939.4
hessle_mre_eco1,die_area_um2,47817.7
hessle_mre_eco1,excepted_endpoints,8
hessle_mre_eco1,exceptions,6
hessle_mre_eco1,hold_slack_ns,0.012014
hessle_mre_eco1,max_delays_ns,1.111
hessle_mre_eco1,period_ns,1.111
hessle_mre_eco1,power_mw,126.956
hessle_mre_eco1,setup_slack_ns,0.019763
hessle_mre_eco1,synth_cells,66057
hessle_mre_eco1,timed_endpoints,46136
hessle_mre_eco1,wire_length_um,505605
