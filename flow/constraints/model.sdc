# Hessle-MRE constraints for the hand-off timing models (ps)

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]

# clk_axi is left undefined. Its source pin lies inside the block, and write_timing_model gives
# no arcs to a clock without a port, so the north port would lose its arcs. Through the gate
# the AXI registers are timed against clk, with the gate in their latency.

# No driving cells, loads or port budgets: the chip sets its own. A driving cell on clk would
# add its delay into every arc of the model.

# functional mode
set_case_analysis 0 [get_ports scan_en]
