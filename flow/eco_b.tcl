# Revision B's ECO: flow/eco.tcl with a detailed route that starts again when it stops at a pin
# without an access point (DRT-1231). That pin's net loses its wires first, as the router needs.
# Revision B's first ECO stopped so on a scan input after 315 hold buffers; revision A's ECO
# never met it and stays as built.

rename detailed_route detailed_route_once

proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route_once {*}$args} message]
        set messages [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin]} {
            error $message
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "no instance for $pin" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no wires to remove at $pin" }
        odb::dbWire_destroy [$net getWire]
        puts "\[eco\] detailed route stopped at $pin; wires of [$net getName] removed, attempt [expr {$attempt + 1}]"
    }
    error "detailed route stopped four times at pins without access points"
}

# A flip-flop that drives a net over the slew limit is swapped for its strongest twin, which the
# stock ECO leaves to repair alone (eight such nets after routing at 53%, four of them driven by
# a flip-flop). The swap comes right after the incremental route opens, like the ECO's own.
rename global_route global_route_stock

proc global_route {args} {
    global_route_stock {*}$args
    if {"-start_incremental" ni $args || ![info exists ::slew_before]} return
    dict for {net_name loads} $::slew_before {
        set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {![regexp {^SDFHx[123](_ASAP7_75t_\w+)$} [get_property $cell ref_name] -> flavour]} continue
        replace_cell $cell [lindex [get_lib_cells */SDFHx4$flavour] 0]
        puts "\[eco\] $net_name: driver [get_full_name $cell] now SDFHx4$flavour"
    }
}

source flow/eco.tcl
