# Hessle-MRE, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock
# scan_en forces the gate open in shift mode, so clk_axi follows clk edge for edge.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 [get_pins u_axi_clock_gate/u_cell/GCLK]

# scan enable
# Held high in shift mode: every scan flip-flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ports
# In shift mode every port gets one budget of 2 ns at 10 ns, on the clock of its registers.
set core_inputs [get_ports {pb_ntf_valid pb_ntf_ptr[*] pb_ntf_len[*] pb_ntf_group[*] pb_rel_ready eg_req_valid eg_req_interface[*] clk_axi_en scan_in[*]}]
set core_outputs [get_ports {pb_ntf_ready pb_rel_valid pb_rel_ptr[*] eg_req_ready eg_rsp_valid eg_rsp_interface[*] eg_rsp_ptr[*] eg_rsp_len[*] eg_rsp_last eg_rsp_empty eg_act_valid eg_act_interface[*] eg_reset scan_out[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 2000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 2000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
