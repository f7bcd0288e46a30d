# Hessle-MRE constraints shared by both modes (ps, fF)

# clock margins
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# Setup times take the late derate too. OpenSTA derates a timing check only under -cell_check.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_check -late 1.05
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# resets
# rst_n is asynchronous and goes only to the first stage of u_core_reset_sync. The input delay
# gives the path a start clock, and the bound of one core period replaces its setup check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Same reason as the bound above: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# rst_axi_n is asynchronous and goes only to the first stage of u_axi_reset_sync, bounded like rst_n.
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_axi_n]
# Same reason as the bound above: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_axi_n]
