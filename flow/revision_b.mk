# Revision B: the north edge lowered to 53% utilization (doc/plan.rst, Outline)
# Width, the west, east and south edges and the die origin are revision A's. Synthesis, pins,
# the starting placement and the scan chains come from revision A's build, so that no logic
# changes, the three edges hold and A's chains stay short.

A_BUILD_DIR    = build/$(DESIGN)
BUILD_DIR      = build/$(DESIGN)_b
SYNTH_SOURCE   = $(A_BUILD_DIR)/1_synth.v
PIN_SOURCE_DB  = $(A_BUILD_DIR)/2_1_floorplan.odb
PLACE_SOURCE_DB = $(A_BUILD_DIR)/3_place.odb
SCAN_SOURCE_DB = $(A_BUILD_DIR)/3_5_scan_stitch.odb
PLACE_SCRIPT   = flow/place_b.tcl
ECO_SCRIPT     = flow/eco_b.tcl
ROUTE_FIX      = 1
CORE_HEIGHT    = 176
SIGNOFF_CONFIG = signoff/$(DESIGN)_b.toml

UTILISATION_TARGET = 53
ASPECT_RATIO   = 1.33

export BUILD_DIR PIN_SOURCE_DB PLACE_SOURCE_DB SCAN_SOURCE_DB CORE_HEIGHT UTILISATION_TARGET ASPECT_RATIO
