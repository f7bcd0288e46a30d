# Setup and hold of the paths that a functional ECO changed, on extracted parasitics: through the
# new cells and into the changed endpoints, at the slow and fast corners

set_thread_count $::env(THREADS)
read_db $::env(ECO_PATHS_DB)
source flow/libs.tcl
set ::clock_tree_built 1
source flow/read_backend_constraints.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_PATHS_SPEF) }

set new_pins [get_pins -quiet -filter "direction == output" $::env(ECO_CELL_PREFIX)*/*]
puts "new cells: [llength [get_cells -quiet $::env(ECO_CELL_PREFIX)*]], their outputs: [llength $new_pins]"

# changed endpoints, from the difference's list
set endpoints {}
set source [open $::env(ECO_CHANGE)]
set text [read $source]
close $source
foreach {- kind name} [regexp -all -inline {"endpoint": "(macro|register|gate|port) ([^"]+)"} $text] {
    if {$kind eq "macro"} {
        set pin [get_pins -quiet $name]
    } elseif {$kind eq "register"} {
        set pin [get_pins -quiet -of_objects [get_cells -quiet "$name*"] -filter "direction == input && name =~ D"]
    } else {
        set pin ""
    }
    if {$pin ne ""} { lappend endpoints {*}$pin }
}
puts "changed endpoints found: [llength $endpoints]"

puts "\n== setup through the new cells (slow corner)"
report_checks -path_delay max -corner slow -through $new_pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
puts "\n== hold through the new cells (fast corner)"
report_checks -path_delay min -corner fast -through $new_pins -digits 3

puts "\n== worst setup slack into the changed endpoints (slow corner)"
foreach pin $endpoints {
    set path [find_timing_paths -path_delay max -corner slow -to $pin]
    if {$path eq ""} continue
    puts [format "%8.1f ps  %s" [get_property $path slack] [get_full_name $pin]]
}
puts "\n== block"
report_worst_slack -max -corner slow -digits 3
report_worst_slack -min -corner fast -digits 3
