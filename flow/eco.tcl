# ECO on the routed database: setup and hold repair on extracted parasitics

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_route.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted timing (flow/extract.tcl), one SPEF read back for each corner
foreach corner {slow fast} { read_spef -corner $corner $build/5_3_eco_before.spef }
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "\[eco\] before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Load pins over the slew limit at any corner, by net.
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $found $net] || $name ni [dict get $found $net]} { dict lappend found $net $name }
    }
    return $found
}
set slew_before [slew_violations]

set block [ord::get_db_block]
set summary [open $build/5_3_eco_summary.txt w]
puts $summary [format "setup_before_ns %.3f" [expr {$setup_before / 1000.0}]]
puts $summary [format "hold_before_ns %.3f" [expr {$hold_before / 1000.0}]]
puts $summary "slew_nets_before [dict size $slew_before]"
puts "\[eco\] [dict size $slew_before] nets over the slew limit"

if {$setup_before < 0 || $hold_before < 0 || [dict size $slew_before]} {
    # What each net connects and where its cells stand, to find the nets that the repair touches.
    proc net_shape {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        return [lsort $pins]
    }
    set before [dict create]
    foreach net [$block getNets] {
        dict set before [$net getName] [net_shape $net]
    }

    global_route -start_incremental

    # slew
    # repair_design found none of these on the routed database and its buffering stopped at
    # RSZ-0074. A far group of loads, or one of more than four, gets a buffer of its own halfway
    # along, and its driver, if a buffer, a stronger size; a buffer beside the loads still saw
    # 327 ps at its input. A small near group gets only the stronger driver, which left 24 loads
    # of a 65-load net in revision B at 327 ps at FF behind a BUFx12f.
    proc cell_xy {cell} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set slew_index 0
    dict for {net_name loads} $slew_before {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            puts "\[eco\] $net_name: driven from a port, left as it is"
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        lassign [cell_xy $driver_cell] driver_x driver_y
        set x_sum 0
        set y_sum 0
        foreach load $loads {
            lassign [cell_xy [get_cells -of_objects [get_pins $load]]] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set x [expr {$x_sum / [llength $loads]}]
        set y [expr {$y_sum / [llength $loads]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 40.0 || [llength $loads] > 4} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
            # Without -buffer_name the command crashed naming the new instance.
            insert_buffer -net $net -load_pins [get_pins $loads] -buffer_cell [lindex [get_lib_cells */$::env(ECO_BUFFER)] 0] \
                -location [list $x $y] -buffer_name eco_slew_buffer_$slew_index -net_name eco_slew_net_$slew_index
            incr slew_index
            puts [format "\[eco\] %s: buffer for %d loads at (%.1f, %.1f) um" $net_name [llength $loads] $x $y]
            if {[string match BUF* [get_property $driver_cell ref_name]]} {
                replace_cell $driver_cell [lindex [get_lib_cells */$::env(ECO_STRONG_BUFFER)] 0]
                puts "\[eco\] $net_name: driver [get_full_name $driver_cell] now $::env(ECO_STRONG_BUFFER)"
            }
        } elseif {[string match BUF* [get_property $driver_cell ref_name]]} {
            replace_cell $driver_cell [lindex [get_lib_cells */$::env(ECO_STRONG_BUFFER)] 0]
            puts "\[eco\] $net_name: driver [get_full_name $driver_cell] now $::env(ECO_STRONG_BUFFER)"
        } else {
            puts "\[eco\] $net_name: driver [get_full_name $driver_cell] ([get_property $driver_cell ref_name]) left as it is"
        }
    }

    # On the routed database, buffer removal crashed (signal 11 in UnbufferMove) and buffering
    # stopped at RSZ-0074 (no tree from the global routes), so setup repair only resizes, swaps
    # threshold and pins, and clones.
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
            -skip_buffer_removal -skip_buffering
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 2
    detailed_placement
    check_placement -verbose
    global_connect

    # The router keeps the wires of a net whose pins changed or moved unless they are removed.
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "\[eco\] $rerouted nets rerouted"
    puts $summary "nets_rerouted $rerouted"
    global_route -end_incremental
    detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $::env(ROUTING_ITERATIONS) -verbose 1
} else {
    puts "\[eco\] nothing to repair"
    puts $summary "nets_rerouted 0"
}
close $summary
write_db $build/5_3_eco.odb
