# Synthesis of hessle_mre: flat, LVT first, mapped for delay at the slow corner

yosys -import
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set vt $::env(PRIMARY_VT)

set cell_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
}
set macros {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# kit cells and macros as black boxes
foreach lib $cell_libs { read_liberty -lib $lib }
foreach macro $macros { read_liberty -lib $platform/lib/NLDM/$macro.lib }

# Module boundaries are kept through elaboration so that flatten joins names with '/',
# which gives the instance paths that the constraints name (u_axi_clock_gate/u_cell).
read_slang --ignore-assertions --top $::env(DESIGN) --keep-hierarchy -G GROUPS=$::env(GROUPS_PARAMETER) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)
# Assertions are for simulation and must not reach the netlist.
chformal -remove
flatten -separator /
synth -top $::env(DESIGN) -run begin:fine
synth -top $::env(DESIGN) -run fine:check -noabc

# register names
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# map
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $pattern }
set seq_lib [lsearch -inline $cell_libs *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt_clean -purge

set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $out "set_load 3.898"
close $out
set liberty {}
foreach lib $cell_libs { lappend liberty -liberty $lib }
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty {*}$dont_use -constr $constraints
opt_clean -purge

# ties and port buffers
setundef -zero
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)
opt_clean -purge
check -assert -noinit

tee -o $build/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
