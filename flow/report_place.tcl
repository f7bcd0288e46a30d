# Placed timing: slow corner for setup, fast corner for hold, with OCV and uncertainty from the SDC

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/3_place.odb
source flow/libs.tcl
source flow/read_constraints.tcl
estimate_parasitics -placement

set report $build/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

utl::redirectStringBegin
report_design_area
set area [string trim [utl::redirectStringEnd]]
set cells [llength [get_cells *]]
set slvt [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set summary [open $build/3_place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max -corner slow] / 1000.0}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min -corner fast] / 1000.0}]]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary $area
close $summary
