# Last pass on parasitics extracted after the ECO (and revision B's route fix): setup margin by
# threshold swap, then hold repair
# The ECO's setup repair cannot see the wires of the nets that its slew buffers split, and B's ECO
# also splits clock leaves and repairs hold in one session, on parasitics extracted before the
# split, so the paths from the split leaves are repaired on old clock wires. This pass reads the
# finished routing again and repairs hold up to the flow's margin.

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $::env(HOLD_SOURCE_DB)
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {slow fast} { read_spef -corner $corner $::env(HOLD_SPEF) }

set setup_before [sta::worst_slack -max -corner slow]
set summary [open $build/5_5_hold_summary.txt w]
puts $summary [format "setup_before_ns %.4f" [expr {$setup_before / 1000.0}]]

# setup margin
# A cell's SLVT twin has the same footprint and pins, so the swap leaves the routing as it is.
# repair_timing -sequence vt_swap stopped with signal 11 on this database, so the data cells of
# each path under the margin are swapped here, a few rounds.
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $::env(FINAL_SETUP_MARGIN_PS)] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base] || [regexp {^(DFF|SDF|ICG)} $base]} continue
            if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} continue
            dict set cells [get_full_name $cell] $base
        }
    }
    set progress 0
    dict for {cell base} $cells {
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {$twin eq ""} continue
        replace_cell [get_cells $cell] [lindex $twin 0]
        incr swapped
        incr progress
    }
    if {!$progress} break
}
set setup_after [sta::worst_slack -max -corner slow]
puts [format "\[hold\] setup %.1f ps to %.1f ps (margin %s ps), %d cells to SLVT" $setup_before $setup_after \
    $::env(FINAL_SETUP_MARGIN_PS) $swapped]
puts $summary [format "setup_after_ns %.4f\nslvt_swaps %d" [expr {$setup_after / 1000.0}] $swapped]

set hold_before [sta::worst_slack -min -corner fast]
puts $summary [format "hold_before_ns %.4f" [expr {$hold_before / 1000.0}]]
puts [format "\[hold\] hold %.1f ps, margin %s ps" $hold_before $::env(HOLD_MARGIN_PS)]

set block [ord::get_db_block]
set report $build/5_3_eco_drc.rpt
if {$hold_before < $::env(HOLD_MARGIN_PS)} {
    set existing [dict create]
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 2

    # Only the new buffers move in legalisation, so only their nets lose their wires.
    set added {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    set rerouted {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $rerouted} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend rerouted [$net getName]
        }
    }
    puts "\[hold\] [llength $added] hold buffers, [llength $rerouted] nets rerouted"
    puts $summary "hold_buffers [llength $added]\nnets_rerouted [llength $rerouted]"
    global_route -end_incremental

    # A pin without an access point stops the router (DRT-1231), as in B's ECO: that pin's net
    # loses its wires and the route starts again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(ROUTING_ITERATIONS) -verbose 1} message]
        set messages [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $messages -> inst_name pin_name]} {
            error $message
        }
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        odb::dbWire_destroy [$net getWire]
        puts "\[hold\] detailed route stopped at $inst_name/$pin_name; wires of [$net getName] removed"
    }
} else {
    puts "\[hold\] nothing to repair"
    puts $summary "hold_buffers 0\nnets_rerouted 0"
    close [open $report w]
}
close $summary
write_db $build/5_3_eco.odb
