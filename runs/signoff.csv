name,figure,value
hessle_mre,bench_arrival_cycles_per_k,1000.4
hessle_mre,bench_arrival_latency_cycles,11
hessle_mre,bench_copy_cycles_per_k,1000
hessle_mre,bench_transmit_cycles_per_k,1000
hessle_mre,bench_transmit_latency_cycles,5
hessle_mre,cell_area_um2,9474.94
hessle_mre,core_area_um2,45939.4
hessle_mre,die_area_um2,47817.7
hessle_mre,excepted_endpoints,8
hessle_mre,exceptions,6
hessle_mre,hold_slack_ns,0.004045
hessle_mre,max_delays_ns,1.111
hessle_mre,period_ns,1.111
hessle_mre,power_mw,126.454
hessle_mre,setup_slack_ns,0.003501
hessle_mre,synth_cells,63571
hessle_mre,timed_endpoints,44824
hessle_mre,wire_length_um,473482
