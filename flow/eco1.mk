# Functional ECO 1 on a revision's routed database (doc/plan.rst, Functional ECO 1)
#   make REVISION=a ECO=eco1 gds     build/hessle_mre_eco1 from build/hessle_mre
#   make REVISION=b ECO=eco1 gds     build/hessle_mre_b_eco1 from build/hessle_mre_b

# A make called from this one inherits BUILD_DIR with the suffix already on it.
ECO_BASE_DIR  := $(patsubst %_$(ECO),%,$(BUILD_DIR))
BUILD_DIR     := $(ECO_BASE_DIR)_$(ECO)
ECO_BASE_DB    = $(ECO_BASE_DIR)/6_final.odb
ECO_BASE_NETLIST = $(ECO_BASE_DIR)/6_final.v
SIGNOFF_CONFIG := $(patsubst %.toml,%_$(ECO).toml,$(SIGNOFF_CONFIG))
VIEWS_COMMITTED = views/$(REVISION)_$(ECO)

# Both levels take the patched copy's synthesis, made once in revision A's ECO folder.
ECO_COPY       = build/$(ECO)
ifeq ($(REVISION),b)
SYNTH_SOURCE  := build/$(DESIGN)_$(ECO)/1_synth.v
else
RTL_FILES     := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
endif

# The new cells' nets are rerouted with every wire of the base kept. Hold and slew are repaired
# on parasitics extracted after that route, and any router marker is rerouted once more.
ROUTE_FIX      = 1
undefine HOLD_PASS
ECO_SCRIPT     = flow/eco1_repair.tcl

# Setup margin of the new logic's repair on placement estimates, before its nets are routed
ECO_SETUP_MARGIN_PS = 20
# The last swap to SLVT works on paths under this setup margin, as in revision B's last pass.
FINAL_SETUP_MARGIN_PS = 15
ECO_CELL_PREFIX = $(ECO)_
# Sites kept free on each side of each new cell when it is legalized: revision B's block is
# denser, and its new cells packed against base cells left pins that the router could not reach.
ECO_PADDING_SITES = 0
ifeq ($(REVISION),b)
ECO_PADDING_SITES = 2
endif

export BUILD_DIR ECO_BASE_DIR ECO_CELL_PREFIX ECO_SETUP_MARGIN_PS FINAL_SETUP_MARGIN_PS ECO_PADDING_SITES
