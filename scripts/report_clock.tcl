# Clock insertion delay and skew at the registers and at the macros, by clock and corner

set_thread_count $::env(THREADS)
read_db $::env(CLOCK_DB)

# damage for the bad-input case
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE) ne ""} {
    package require json
    set source [open $::env(CLOCK_DAMAGE)]
    set damage [dict get [::json::json2dict [read $source]] damage]
    close $source
    foreach item $damage {
        if {[dict get $item kind] ne "disconnect_clock"} { error "unknown damage [dict get $item kind]" }
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match [dict get $item masters] [[$inst getMaster] getName]]} continue
            if {[incr count] % [dict get $item every]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$|^CLK$} [[$iterm getMTerm] getName]]} {
                    $iterm disconnect
                }
            }
        }
    }
    puts "\[clock\] applied [llength $damage] damages from $::env(CLOCK_DAMAGE)"
}

# One corner a session: with both loaded, a generated clock's latency mixes them.
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt [list $::env(PRIMARY_VT) $::env(OTHER_VT)] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(KIT_DIR)/asap7sc7p5t_${group}_${vt}VT_${process}_*.lib]
    }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Rising-edge arrival of each clock at a clock pin, late and early, by corner: {clock corner side} ps
proc rise_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            set clock_edge [[sta::find_clock $clock] time rise]
            dict set found [list $clock $corner $side] [expr {([$path arrival] - $clock_edge) * 1e12}]
        }
        $paths finish
    }
    return $found
}

sta::worst_slack -max
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
}
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/[rw]?clk$} [get_full_name $pin]]} { lappend macro_pins $pin }
    }
}

set table {}
set unclocked {registers 0 macros 0}
foreach {kind pins} [list registers $registers macros $macro_pins] {
    foreach pin $pins {
        set arrivals [rise_arrivals $pin]
        if {[dict size $arrivals] == 0} { dict incr unclocked $kind }
        dict for {key value} $arrivals {
            dict lappend table [linsert $key 0 $kind] $value
        }
    }
}

puts "Clock insertion delay and skew at the $corner corner, rising edge, parasitics from $parasitics"
puts [format "%-8s %-6s %-9s %-5s %6s %9s %9s %9s %9s" clock corner sinks side count min_ps mean_ps max_ps skew_ps]
foreach key [lsort [dict keys $table]] {
    lassign $key kind clock corner side
    set values [dict get $table $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-6s %-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $kind $side \
        [llength $values] $low $mean $high [expr {$high - $low}]]
}

# A sink or clock left out of the table would leave its figures unreported.
set failures {}
foreach {kind pins} [list registers $registers macros $macro_pins] {
    if {[dict get $unclocked $kind]} {
        lappend failures "FAIL clock report: [dict get $unclocked $kind] of [llength $pins] clock pins of $kind have no clock arrival"
    }
}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    if {[llength [get_property $clock sources]] && ![llength [dict filter $table key [list * $name *]]]} {
        lappend failures "FAIL clock report: clock $name reaches no register or macro"
    }
}
foreach line $failures { puts $line }
if {[llength $failures]} {
    puts "\[clock\] FAILED at the $corner corner: [llength $failures] gaps"
    exit 1
}
puts "\[clock\] $corner corner: [llength $registers] register and [llength $macro_pins] macro clock pins reported"
