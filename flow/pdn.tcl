# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with the block's supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# An M8 strap lies exactly over every M6 strap of its net (the M6 pair is spread to half the
# pitch for this), and floorplan.py joins them with single via stacks every 1.08 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 0.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V8 arrays break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 rails to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
