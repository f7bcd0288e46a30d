# Hessle-MRE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop
[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0, fakeregfile_128x64 = 2.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# port budgets
[[timing.port]]
name = "pb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# throughput, in cycles per 1,000 events
[[goal]]
figure = "bench_max_copy_cycles_per_k"
max = 1000

[[goal]]
figure = "bench_max_transmit_cycles_per_k"
max = 1000

[[goal]]
figure = "bench_max_arrival_cycles_per_k"
max = 1500

# latency without contention, in cycles
[[goal]]
figure = "bench_max_arrival_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_transmit_latency_cycles"
max = 9

# outline, set at RTL freeze for 48% utilization at 1.2:1 (die 239.33 x 199.80 um)
[[goal]]
figure = "die_area_um2"
max = 47820
