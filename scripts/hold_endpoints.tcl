# Hold misses before repair by mode and endpoint class, at the fast corner

set_thread_count $::env(THREADS)
read_db $::env(HOLD_DB)
source flow/libs.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

proc endpoint_class {pin} {
    set name [get_full_name $pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} { return "output port" }
    set cell [get_full_name [$inst liberty_cell]]
    set port [lindex [split $name /] end]
    if {[string match *fakeram* $cell] || [string match *fakeregfile* $cell]} { return "macro pin" }
    if {$port eq "SI"} { return "scan input" }
    if {[string match *ICG* $cell]} { return "clock gate enable" }
    return "register data"
}

set counts [dict create]
set total [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set class [endpoint_class [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    dict incr counts $class
    if {![dict exists $total $class]} { dict set total $class 0.0 }
    dict set total $class [expr {[dict get $total $class] + $slack}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
}
puts "\[hold\] $::env(HOLD_MODE): hold misses at the fast corner before repair"
foreach class [lsort [dict keys $counts]] {
    puts [format "\[hold\]   %-20s %6d endpoints, worst %7.1f ps, total %9.1f ps" $class \
        [dict get $counts $class] [dict get $worst $class] [dict get $total $class]]
}
