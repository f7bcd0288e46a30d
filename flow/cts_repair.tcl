# Port budgets on the built tree, then electrical, setup and hold repair

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/4_1_cts_tree.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
# SLVT is allowed from here on, so repair can swap threshold on critical paths.
repair_design
if {$::env(SETUP_REPAIR_CTS)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set summary [open $build/4_cts_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
puts $summary "cells [llength [get_cells *]]"
puts $summary "slvt_cells [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]"
close $summary
write_db $build/4_cts.odb
