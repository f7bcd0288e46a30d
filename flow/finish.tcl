# Filler, final database, DEF and netlist, and timing on extracted parasitics

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $::env(FINISH_DB)
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl

# filler
# Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef

# With two corners loaded, the extraction annotates one of them. Reading the SPEF back for each
# corner makes the figures below match one-corner sessions.
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }
report_worst_slack -max
report_worst_slack -min
report_tns
set summary [open $build/6_final_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max -corner slow] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min -corner fast] / 1000.0}]]
puts $summary "cells [llength [get_cells *]]"
puts $summary "slvt_cells [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]"
utl::redirectStringBegin
report_design_area
puts $summary [string trim [utl::redirectStringEnd]]
close $summary
