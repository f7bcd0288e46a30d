# Route guides for the nets of an ECO that the global router left without any. A net that an
# earlier process created is unknown to the incremental global router, which neither routes it
# nor writes its guides, so the detailed router leaves it open. Each such net gets one guide per
# layer from the lowest signal layer up three layers, over the gcells that its pins span.

# Signal and clock nets with at least two pins and no wires
proc eco_unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}

proc eco_guides {block names} {
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $bottom && $level < $bottom + 3} { lappend layers $layer }
    }
    foreach name $names {
        set net [$block findNet $name]
        set boxes {}
        foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        set x_min [[lindex $boxes 0] xMin]
        set y_min [[lindex $boxes 0] yMin]
        set x_max [[lindex $boxes 0] xMax]
        set y_max [[lindex $boxes 0] yMax]
        foreach box $boxes {
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        # the gcells that the pins span
        set left [lindex $xs 0]
        foreach x $xs { if {$x <= $x_min} { set left $x } }
        set right [$die xMax]
        foreach x [lreverse $xs] { if {$x > $x_max} { set right $x } }
        set low [lindex $ys 0]
        foreach y $ys { if {$y <= $y_min} { set low $y } }
        set high [$die yMax]
        foreach y [lreverse $ys] { if {$y > $y_max} { set high $y } }
        $net clearGuides
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $left $low $right $high] 0
        }
    }
    puts "\[eco\] guides written for [llength $names] nets without wires on [llength $layers] layers"
}
