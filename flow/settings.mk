# Hessle-MRE flow settings

DESIGN         = hessle_mre
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
REVISION      ?= a
BUILD_DIR     ?= build/$(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
KIT_DIR       ?= build/kit
THREADS        = 7

# synthesis
RTL_FILES     ?= $(shell python3 -c 'import glob, json; print(" ".join(name for pattern in json.load(open("design.json"))["files"] for name in sorted(glob.glob(pattern))))' 2>/dev/null)
GROUPS_PARAMETER ?= 512
CLOCK_PERIOD_PS = 1111
PRIMARY_VT     = L
OTHER_VT       = SL
# DFFHQx4 has no scan twin, so registers must map to DFFHQN and be swapped to SDFH later.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*
TIE_HIGH       = TIEHIx1_ASAP7_75t_L H
TIE_LOW        = TIELOx1_ASAP7_75t_L L
MIN_BUFFER     = BUFx2_ASAP7_75t_L A Y

# floorplan
# Set at RTL freeze for 48% on the routed database (doc/plan.rst, Outline). Revision B keeps
# CORE_WIDTH and lowers CORE_HEIGHT.
CORE_WIDTH    ?= 235
CORE_HEIGHT   ?= 196
CORE_MARGIN    = 2.16
# West and east pins stay below the revision-B north edge, so both outlines share them.
SIDE_PIN_BOTTOM = 24
SIDE_PIN_TOP    = 132
MACRO_HALO     = 2
EDGE_CLEARANCE = 14
CHANNEL_DENSITY = 60
TAPCELL        = TAPCELL_ASAP7_75t_L
TAP_DISTANCE   = 25
M7_RESERVED_EVERY = 3

# placement
PLACE_DENSITY  = 0.60
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4
SUPPLY_LAYERS  = M8 M9

# floorplan check
# The placed database comes in a few points under the routed one, so its band is wide.
UTILISATION_TARGET = 48
UTILISATION_TOLERANCE = 5

export DESIGN RTL_FILES PLATFORM_DIR BUILD_DIR KIT_DIR THREADS GROUPS_PARAMETER CLOCK_PERIOD_PS PRIMARY_VT OTHER_VT DONT_USE_CELLS
export TIE_HIGH TIE_LOW MIN_BUFFER CORE_WIDTH CORE_HEIGHT CORE_MARGIN SIDE_PIN_BOTTOM SIDE_PIN_TOP MACRO_HALO
export EDGE_CLEARANCE TAPCELL TAP_DISTANCE M7_RESERVED_EVERY PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export MIN_CLOCK_LAYER SUPPLY_LAYERS CHANNEL_DENSITY UTILISATION_TARGET UTILISATION_TOLERANCE

# Both revisions end with a pass on parasitics extracted after the ECO: data cells of paths under
# the setup margin go to SLVT, then hold is repaired again (flow/hold_b.tcl).
HOLD_PASS      = 1
FINAL_SETUP_MARGIN_PS = 15
export FINAL_SETUP_MARGIN_PS

ifeq ($(REVISION),b)
include flow/revision_b.mk
endif

ifdef ECO
include flow/$(ECO).mk
endif
