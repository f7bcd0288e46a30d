# Global route, hold repair and antenna check, and timing on global-route parasitics

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/4_cts.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# The stage writes its database even with overflow so that congestion can be looked at,
# and fails afterwards: detailed routing starts only from a route without overflow.
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build/5_1_congestion.rpt

# setup and hold on global-route parasitics
estimate_parasitics -global_routing
if {$::env(SETUP_REPAIR_GRT)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt
set messages [utl::teeStringEnd]
write_db $build/5_1_grt_candidate.odb

# The last congestion table is the one after the incremental route.
set overflow 0
foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} { set overflow $value }
}

# antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/5_1_antenna.rpt

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set summary [open $build/5_1_grt_summary.txt w]
puts $summary "overflow $overflow"
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $summary

if {$overflow > 0} {
    utl::error FLW 20 "global route leaves $overflow overflow; see $build/5_1_congestion.rpt"
}
file rename -force $build/5_1_grt_candidate.odb $build/5_1_grt.odb
