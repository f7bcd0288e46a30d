# Functional constraints, read so that the stage stops on a constraint that matches nothing
# or an endpoint that nothing constrains

utl::teeStringBegin
read_sdc flow/constraints/func.sdc
set messages [utl::teeStringEnd]
set misses [regexp -all -inline -line {^.*(STA-\d+).*(not found|matches nothing|no objects).*$} $messages]
if {[llength $misses]} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $misses \n]"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
    utl::error FLW 2 "check_setup is not clean"
}
