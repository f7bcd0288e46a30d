# Clock tree, with the SRAM clock pins hung on the register tree

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/3_5_scan_stitch.odb
source flow/libs.tcl

# The tree is built against clk alone. With clk_axi defined, the builder finds no clk path to the
# AXI registers (CTS-0179), takes their branch for zero, and puts 330 ps of delay buffers in
# front of the clk_axi gate. As a plain gate on clk it is balanced like the other 38.
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. The
# SRAM clock pins leave the net for the build and are hung on register leaves afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "\[cts\] [llength $sram_clock_pins] SRAM clock pins held off the tree"

# tree
# Dummy loads are left out: the builder finds no master for the inverter it picks (CTS-0118).
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SRAM clock pins back on the register tree
# A macro clock pin loads 25 fF, as much as 40 flip-flops, so each gets a tree buffer of its
# own. The buffer hangs MACRO_CLOCK_LEAD_LEVELS above the nearest register leaf buffer, so the
# macro is clocked that many levels ahead of the registers. Every macro input needs 50 ps of
# hold, and the macro outputs start critical paths, so the early clock serves both. The record
# and descriptor banks (MACRO_CLOCK_ON_TIME) stay at register depth, because their address
# and enables come late from the bank arbitration.
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            foreach sink [$out getITerms] {
                if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
            lappend pending $out
        }
    }
    return $leaves
}

set buffer_master [[ord::get_db] findMaster $buffer]
set index 0
foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf [leaf_buffers [$block findNet $root_name]] {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 10 "no register leaf under $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set lead $::env(MACRO_CLOCK_LEAD_LEVELS)
    foreach pattern $::env(MACRO_CLOCK_ON_TIME) {
        if {[string match $pattern [[$iterm getInst] getName]]} { set lead 0 }
    }
    for {set level 0} {$level < $lead} {incr level} {
        set driver ""
        foreach candidate [$parent getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
    }
    set sram_buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect $parent
    [$sram_buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $sram_buffer setLocation $pin_x $pin_y
    $sram_buffer setPlacementStatus PLACED
    puts [format "\[cts\] %s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$sram_buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr index
}
detailed_placement
global_connect
write_db $build/4_1_cts_tree.odb
