# Repair of an ECO level on parasitics extracted after its functional change: setup by threshold
# swap and sizing, slew and hold by new buffers. Cells of the base stay where they are.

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
foreach corner {slow fast} { read_spef -corner $corner $build/5_3_eco_before.spef }

set block [ord::get_db_block]
set summary [open $build/5_3_eco_summary.txt w]
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
puts [format "\[eco\] before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
puts $summary [format "setup_before_ns %.4f\nhold_before_ns %.4f" [expr {$setup_before / 1000.0}] \
    [expr {$hold_before / 1000.0}]]

# What each net connects and where its cells stand, to find the nets that the repair touches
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
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# setup margin by threshold swap
# An SLVT twin has the same footprint and pins, so the swap moves nothing and keeps the wires.
# repair_timing -sequence vt_swap stopped with signal 11 on revision B's database.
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
set setup_swapped [sta::worst_slack -max -corner slow]
puts [format "\[eco\] setup %.1f ps after %d cells to SLVT (margin %s ps)" $setup_swapped $swapped \
    $::env(FINAL_SETUP_MARGIN_PS)]
puts $summary "slvt_swaps $swapped"

# Sizing only: buffering stopped at RSZ-0074 on routed databases, and buffer removal crashed.
if {$setup_swapped < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
        -skip_buffer_removal -skip_buffering
}

# slew and capacitance
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}
set slew_before [slew_violations]
puts "\[eco\] $slew_before slew and capacitance violations"
puts $summary "slew_violations_before $slew_before"
if {$slew_before} {
    repair_design -max_utilization 100
    puts "\[eco\] [slew_violations] slew and capacitance violations after repair_design"
}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 2
set setup_after [sta::worst_slack -max -corner slow]
set hold_after [sta::worst_slack -min -corner fast]
puts [format "\[eco\] estimated after repair: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

# Only new and resized cells move in legalization.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
        incr added
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $existing $name]} {
        regsub {_ASAP7_75t_S?L$} $master {} size
        regsub {_ASAP7_75t_S?L$} [dict get $existing $name] {} size_before
        if {$size ne $size_before} {
            incr resized
            continue
        }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "\[eco\] $added cells added and $resized resized in repair"
puts $summary "repair_cells_added $added\nrepair_cells_resized $resized"

# The router keeps the wires of a net whose pins changed or moved unless they are removed.
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "\[eco\] $rerouted nets rerouted"
puts $summary "nets_rerouted $rerouted"
close $summary
global_route -end_incremental

# A pin without an access point stops the router (DRT-1231) on nets that were not touched: that
# pin's net loses its wires and the route starts again.
set report $build/5_3_eco_drc.rpt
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
    puts "\[eco\] detailed route stopped at $inst_name/$pin_name; wires of [$net getName] removed"
}
# Nets that the router left without wires get guides of their own and are routed again
# (flow/eco_guides.tcl).
source flow/eco_guides.tcl
set left [eco_unrouted_nets $block]
if {[llength $left] > 0} {
    puts "\[eco\] [llength $left] nets without wires after the route, [lrange $left 0 4] among them"
    eco_guides $block $left
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTING_ITERATIONS) -verbose 1
    set left [eco_unrouted_nets $block]
    if {[llength $left] > 0} {
        error "\[eco\] [llength $left] nets without wires: [lrange $left 0 9]"
    }
}
write_db $build/5_3_eco.odb
