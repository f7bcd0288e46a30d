# Hessle-MRE, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]

# AXI clock
# The gate passes one core pulse in two, chosen by clk_axi_en, so clk_axi is a generated clock on its
# output whose edges fall on clk edges 1, 2 and 5. Every crossing is then a single-cycle path on clk.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock_gate/u_cell/GCLK]

# scan enable
# Held low in functional mode: every scan flip-flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
