# Placement: timing-driven global placement, port buffers, repair_design, detailed placement

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/2_floorplan.odb
source flow/libs.tcl
source flow/read_constraints.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }
# SLVT is kept for timing repair after the clock tree; sizing here stays in LVT.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
write_db $build/3_1_global_place.odb

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
write_db $build/3_2_repair_design.odb

# detailed placement
# The detailed placer takes a partial blockage for a full one and fails on every cell that global
# placement left in a channel (DPL-0036), so the channel blockages go once they have steered it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new buffers
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/3_place_grid_$net.rpt
}
write_db $build/3_place.odb
