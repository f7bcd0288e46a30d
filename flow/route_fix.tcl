# Router markers left by the ECO: the wires of every net in a marker are removed and routed again,
# up to three rounds, on the ECO's database

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_3_eco.odb
source flow/libs.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc marker_nets {report} {
    set names {}
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {![string match *srcs:* $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
        }
    }
    close $source
    return $names
}

set block [ord::get_db_block]
set report $build/5_3_eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    set names [marker_nets $report]
    if {![llength $names]} break
    global_route -start_incremental
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    puts "\[route_fix\] round $round: wires of $removed nets in the markers of $report removed"
    global_route -end_incremental
    set report $build/5_4_route_fix_drc_$round.rpt
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTING_ITERATIONS) -verbose 1
}
set left [llength [marker_nets $report]]
puts "\[route_fix\] $left nets in markers after the last round"
write_db $build/5_4_route_fix.odb
