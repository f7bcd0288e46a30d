# Revision B: the north edge lowered to 53% utilization (doc/plan.rst, Outline)
# Width, the west, east and south edges and the die origin are revision A's. Synthesis and
# pins come from revision A's build, so that no logic changes and the three edges hold.

A_BUILD_DIR    = build/$(DESIGN)
BUILD_DIR      = build/$(DESIGN)_b
SYNTH_SOURCE   = $(A_BUILD_DIR)/1_synth.v
PIN_SOURCE_DB  = $(A_BUILD_DIR)/2_1_floorplan.odb
CORE_HEIGHT    = 174
SIGNOFF_CONFIG = signoff/$(DESIGN)_b.toml

UTILISATION_TARGET = 53
ASPECT_RATIO   = 1.35

export BUILD_DIR PIN_SOURCE_DB CORE_HEIGHT UTILISATION_TARGET ASPECT_RATIO
