# Hessle-MRE functional port budgets (ps, fF)

# west: packet-buffer links
set west_inputs [get_ports {pb_ntf_valid pb_ntf_ptr[*] pb_ntf_len[*] pb_ntf_group[*] pb_rel_ready}]
set west_outputs [get_ports {pb_ntf_ready pb_rel_valid pb_rel_ptr[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 420 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east: egress-scheduler link
set east_inputs [get_ports {eg_req_valid eg_req_interface[*]}]
set east_outputs [get_ports {eg_req_ready eg_rsp_valid eg_rsp_interface[*] eg_rsp_ptr[*] eg_rsp_len[*] eg_rsp_last eg_rsp_empty eg_act_valid eg_act_interface[*] eg_reset}]
set_input_delay {*}$outside -max 580 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 560 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south: clock controller
# clk_axi_en comes from a register in the chip's clock controller next to the south edge.
set_input_delay {*}$outside -max 400 [get_ports clk_axi_en]
set_input_delay {*}$outside -min 0 [get_ports clk_axi_en]

# south: scan chain ends
# The chains carry nothing in functional mode, but SDFH's scan-input arcs are timed in every
# mode. The chain ends get a fifth of the period each way, as in shift mode, so that setup and
# hold repair treat them like the other ports.
set_input_delay {*}$outside -max 222 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 222 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# north: AXI4-Lite on clk_axi
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
