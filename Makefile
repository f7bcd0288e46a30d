# Hessle-MRE build

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place early picture flow-check flow-check-bad kit clean ci FORCE

OPENROAD = openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit
CONSTRAINT_FILES = flow/constraints/func.sdc flow/constraints/common.sdc flow/constraints/interfaces.sdc
B = $(BUILD_DIR)
STAMPS = $(B)/stamps
LOGS = $(B)/logs

all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb $(B)/3_place_summary.txt $(B)/3_place.png

# Stamps hold a hash of a stage's input files and settings. They are rewritten only when that
# hash changes, so a stage reruns when its inputs change by content, not by date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Runs a tool with its log under $(LOGS) and adds the wall time to $(B)/stage_times.txt.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then grep -E 'ERROR|Error' $(LOGS)/$(1).log | tail -20; echo "$(1): failed"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B)/stage_times.txt
endef

# kit views
# Liberty is unpacked for ABC, and the SRAM views get a renamed copy for the fast corner. The
# typical corner serves only the hand-off timing model. The marker names the corners, so that a
# kit unpacked before TT was added is unpacked again.
SRAM_MACROS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
KIT_CORNERS = SS TT FF
KIT_UNPACKED = $(KIT_DIR)/.unpacked_ss_tt_ff
kit: $(KIT_UNPACKED)
$(KIT_UNPACKED):
	@mkdir -p $(KIT_DIR)
	for vt in $(PRIMARY_VT) $(OTHER_VT); do \
	  for corner in $(KIT_CORNERS); do \
	    for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_$${vt}VT_$${corner}_nldm_*.lib.gz; do \
	      gunzip -c $$lib > $(KIT_DIR)/$$(basename $$lib .gz); \
	    done; \
	    cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(KIT_DIR)/; \
	  done; \
	done
	for macro in $(SRAM_MACROS); do \
	  sed '1,5s/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $(PLATFORM_DIR)/lib/NLDM/$$macro.lib > $(KIT_DIR)/$${macro}_fast.lib; \
	done
	touch $@

# synthesis
ifdef SYNTH_SOURCE
# revision B: revision A's netlist as it is
$(STAMPS)/synth: FORCE $(SYNTH_SOURCE)
	$(call stamp,copy)

$(B)/1_synth.v: $(STAMPS)/synth | $(KIT_UNPACKED)
	cp $(SYNTH_SOURCE) $@
else
$(STAMPS)/synth: FORCE $(RTL_FILES) flow/synth.tcl
	$(call stamp,$(RTL_FILES) $(GROUPS_PARAMETER) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(PRIMARY_VT) $(MIN_BUFFER) $(TIE_HIGH) $(TIE_LOW))

$(B)/1_synth.v: $(STAMPS)/synth | $(KIT_UNPACKED)
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no files and RTL_FILES is empty"; exit 1; }
	$(call run,1_synth,yosys -q -l $(LOGS)/1_synth.yosys.log -c flow/synth.tcl)
endif

# floorplan, power grid and scan swap
FLOORPLAN_INPUTS = $(B)/1_synth.v flow/floorplan.py flow/pin_plan.py flow/pdn.tcl flow/libs.tcl $(PIN_SOURCE_DB)
$(STAMPS)/floorplan: FORCE $(FLOORPLAN_INPUTS)
	$(call stamp,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(SIDE_PIN_BOTTOM) $(SIDE_PIN_TOP) $(MACRO_HALO) $(EDGE_CLEARANCE) $(TAP_DISTANCE) $(M7_RESERVED_EVERY) $(CHANNEL_DENSITY) $(TAPCELL) $(PRIMARY_VT) $(OTHER_VT) $(THREADS))

$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_1_floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

$(STAMPS)/scan: FORCE $(B)/2_1_floorplan.odb flow/scan_swap.py
	$(call stamp,scan)

$(B)/2_floorplan.odb: $(STAMPS)/scan
	$(call run,2_2_scan_swap,$(OPENROAD_PYTHON) flow/scan_swap.py)

# placement
PLACE_SCRIPT ?= flow/place.tcl
PLACE_INPUTS = $(B)/2_floorplan.odb $(PLACE_SCRIPT) flow/place.tcl flow/libs.tcl flow/read_constraints.tcl \
	$(CONSTRAINT_FILES) $(PLACE_SOURCE_DB)
$(STAMPS)/place: FORCE $(PLACE_INPUTS)
	$(call stamp,$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(DONT_USE_CELLS) $(THREADS))

$(B)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) $(PLACE_SCRIPT))

$(STAMPS)/place_report: FORCE $(B)/3_place.odb flow/report_place.tcl
	$(call stamp,report)

$(B)/3_place_summary.txt: $(STAMPS)/place_report
	$(call run,3_place_report,$(OPENROAD) flow/report_place.tcl)
	@cat $@

# layout picture
$(STAMPS)/place_picture: FORCE $(B)/3_place.odb flow/picture.py
	$(call stamp,picture)

$(B)/3_place.png: $(STAMPS)/place_picture
	$(call run,3_place_picture,$(OPENROAD_PYTHON) flow/picture.py)

# Constraints and taps judged by the sign-off command on the placed database.
early: $(B)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(B)/3_place.odb

# floorplan and scan targets on the placed design
flow-check: $(B)/3_place.odb
	CHECK_DB=$(B)/3_place.odb $(OPENROAD_PYTHON) scripts/check_floorplan.py

# The check must reject a database that breaks the floorplan rules.
flow-check-bad: $(B)/3_place.odb
	@if CHECK_DB=$(B)/3_place.odb CHECK_DAMAGE=tests/cases/floorplan_bad.json \
	    $(OPENROAD_PYTHON) scripts/check_floorplan.py > $(B)/flow_check_bad.log 2>&1; then \
	  cat $(B)/flow_check_bad.log; echo "flow-check-bad: the damaged database passed"; exit 1; \
	fi
	@grep FAIL $(B)/flow_check_bad.log
	@python3 -c 'import json,sys; expected=json.load(open("tests/cases/floorplan_bad.json"))["expect"]; \
	  log=open("$(B)/flow_check_bad.log").read(); missed=[e for e in expected if e not in log]; \
	  sys.exit("flow-check-bad: not reported: %s" % missed if missed else 0)'
	@echo "flow-check-bad: every damage was caught"

clean:
	rm -rf $(B)

FORCE:

# The README's test command: function checks, model tests, the flow through placement and its checks
ci:
	scripts/ci.sh

# Stages after placement

include flow/backend.mk
.PHONY: scan cts route eco final gds scan-check scan-check-bad signoff

scan: $(B)/3_5_scan_stitch.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
eco: $(B)/5_3_eco.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

BACKEND_TCL = flow/libs.tcl flow/read_backend_constraints.tcl $(CONSTRAINT_FILES)
REPAIR_SETTINGS = $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	$(CLOCK_WIRE_LAYER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_TNS_PCT) $(THREADS)

# scan stitching by position
# Revision B then rewires its chains as revision A's (SCAN_SOURCE_DB).
SCAN_COPY = $(if $(SCAN_SOURCE_DB),flow/scan_copy.py $(SCAN_SOURCE_DB))
$(STAMPS)/scan_stitch: FORCE $(B)/3_place.odb flow/scan_stitch.py flow/pin_plan.py $(BACKEND_TCL) $(SCAN_COPY)
	$(call stamp,$(SCAN_CHAINS) $(SCAN_COLUMNS) $(SCAN_BUFFER) $(SCAN_ENABLE_BUFFER) $(REPAIR_SETTINGS))

$(B)/3_5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run,3_5_scan_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py)
	$(if $(SCAN_SOURCE_DB),$(call run,3_5_scan_copy,$(OPENROAD_PYTHON) flow/scan_copy.py))

# clock tree and repair
$(STAMPS)/cts_tree: FORCE $(B)/3_5_scan_stitch.odb flow/cts.tcl flow/libs.tcl
	$(call stamp,$(CTS_BUFFER) $(CLOCK_PERIOD_PS) $(MACRO_CLOCK_LEAD_LEVELS) $(MACRO_CLOCK_ON_TIME) $(REPAIR_SETTINGS))

$(B)/4_1_cts_tree.odb: $(STAMPS)/cts_tree
	$(call run,4_1_cts_tree,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/cts_repair: FORCE $(B)/4_1_cts_tree.odb flow/cts_repair.tcl $(BACKEND_TCL)
	$(call stamp,$(SETUP_REPAIR_CTS) $(REPAIR_SETTINGS))

$(B)/4_cts.odb: $(STAMPS)/cts_repair
	$(call run,4_2_cts_repair,$(OPENROAD) flow/cts_repair.tcl)

# global and detailed routing
# An ECO level's routed database is its base's final one with the patched logic added
# (flow/eco1_stages.mk).
ifndef ECO
$(STAMPS)/grt: FORCE $(B)/4_cts.odb flow/global_route.tcl $(BACKEND_TCL)
	$(call stamp,$(SETUP_REPAIR_GRT) $(ROUTING_ADJUSTMENTS) $(REPAIR_SETTINGS))

$(B)/5_1_grt.odb: $(STAMPS)/grt
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(STAMPS)/route: FORCE $(B)/5_1_grt.odb flow/route.tcl
	$(call stamp,$(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(B)/5_route.odb: $(STAMPS)/route
	$(call run,5_2_route,$(OPENROAD) flow/route.tcl)
else
include flow/$(ECO)_stages.mk
endif

# repair on extracted parasitics, rerouting only what it touches
$(STAMPS)/extract: FORCE $(B)/5_route.odb flow/extract.tcl
	$(call stamp,$(THREADS))

$(B)/5_3_eco_before.spef: $(STAMPS)/extract
	$(call run,5_3_extract,EXTRACT_DB=$(B)/5_route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

ECO_SCRIPT ?= flow/eco.tcl
$(STAMPS)/eco: FORCE $(B)/5_route.odb $(B)/5_3_eco_before.spef flow/eco.tcl $(ECO_SCRIPT) $(BACKEND_TCL)
	$(call stamp,$(ECO_BUFFER) $(ECO_STRONG_BUFFER) $(ROUTING_ADJUSTMENTS) $(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(B)/5_3_eco.odb: $(STAMPS)/eco
	$(call run,5_3_eco,$(OPENROAD) $(ECO_SCRIPT))

# Revision B reroutes the nets of any router marker that its ECO leaves (ROUTE_FIX).
ifdef ROUTE_FIX
$(STAMPS)/route_fix: FORCE $(B)/5_3_eco.odb flow/route_fix.tcl flow/libs.tcl
	$(call stamp,$(ROUTING_ADJUSTMENTS) $(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(B)/5_4_route_fix.odb: $(STAMPS)/route_fix
	$(call run,5_4_route_fix,$(OPENROAD) flow/route_fix.tcl)

FINISH_DB = $(B)/5_4_route_fix.odb
else
FINISH_DB = $(B)/5_3_eco.odb
endif

# Revision B swaps thresholds for setup margin and repairs hold once more on parasitics extracted
# after its ECO and route fix (HOLD_PASS). The pass and its own route fix work in $(B)/hold.
ifdef HOLD_PASS
HOLD_DIR = $(B)/hold
HOLD_SOURCE := $(FINISH_DB)
$(STAMPS)/hold_extract: FORCE $(HOLD_SOURCE) flow/extract.tcl
	$(call stamp,$(THREADS))

$(HOLD_DIR)/5_5_hold_before.spef: $(STAMPS)/hold_extract
	@mkdir -p $(HOLD_DIR)
	$(call run,5_5_hold_extract,EXTRACT_DB=$(HOLD_SOURCE) EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(STAMPS)/hold: FORCE $(HOLD_SOURCE) $(HOLD_DIR)/5_5_hold_before.spef flow/hold_b.tcl $(BACKEND_TCL)
	$(call stamp,$(FINAL_SETUP_MARGIN_PS) $(ROUTING_ADJUSTMENTS) $(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(HOLD_DIR)/5_3_eco.odb: $(STAMPS)/hold
	$(call run,5_5_hold,BUILD_DIR=$(HOLD_DIR) HOLD_SOURCE_DB=$(HOLD_SOURCE) HOLD_SPEF=$(HOLD_DIR)/5_5_hold_before.spef \
	  $(OPENROAD) flow/hold_b.tcl)

$(STAMPS)/hold_route_fix: FORCE $(HOLD_DIR)/5_3_eco.odb flow/route_fix.tcl flow/libs.tcl
	$(call stamp,$(ROUTING_ADJUSTMENTS) $(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(HOLD_DIR)/5_4_route_fix.odb: $(STAMPS)/hold_route_fix
	$(call run,5_6_hold_route_fix,BUILD_DIR=$(HOLD_DIR) $(OPENROAD) flow/route_fix.tcl)

FINISH_DB := $(HOLD_DIR)/5_4_route_fix.odb
endif

# fill, final database, netlist and GDS
$(STAMPS)/final: FORCE $(FINISH_DB) flow/finish.tcl $(BACKEND_TCL)
	$(call stamp,$(FILL_CELLS) $(THREADS))

$(B)/6_final.odb: $(STAMPS)/final
	$(call run,6_final,FINISH_DB=$(FINISH_DB) $(OPENROAD) flow/finish.tcl)

$(B)/6_final.v $(B)/6_final.def $(B)/6_final.spef: $(B)/6_final.odb

$(STAMPS)/gds: FORCE $(B)/6_final.def flow/stream_gds.py
	$(call stamp,$(GDS_ALLOW_EMPTY) $(PRIMARY_VT) $(OTHER_VT))

$(B)/6_final.gds: $(STAMPS)/gds
	$(call run,6_gds,klayout -zz -rd design=$(DESIGN) -rd build=$(B) -rd platform=$(PLATFORM_DIR) -r flow/stream_gds.py)

# scan chains shifted on the final netlist
SCAN_NETLIST ?= $(B)/6_final.v
scan-check: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# The check must reject a netlist with a broken chain.
scan-check-bad: $(SCAN_NETLIST)
	@if python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --damage tests/cases/scan_broken.json > $(B)/scan_check_bad.log 2>&1; then \
	  cat $(B)/scan_check_bad.log; echo "scan-check-bad: the broken netlist passed"; exit 1; \
	fi
	@grep FAIL $(B)/scan_check_bad.log
	@python3 -c 'import json,sys; expected=json.load(open("tests/cases/scan_broken.json"))["expect"]; \
	  log=open("$(B)/scan_check_bad.log").read(); missed=[e for e in expected if e not in log]; \
	  sys.exit("scan-check-bad: not reported: %s" % missed if missed else 0)'
	@echo "scan-check-bad: every break was caught"

# Both revisions from a clean checkout. Revision B starts from revision A's synthesis,
# floorplan and scan chains, so those come first; then both go to GDS side by side, each with
# THREADS.
A_BUILD = build/$(DESIGN)
B_BUILD = build/$(DESIGN)_b
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
OWN_CHECKS = flow-check flow-check-bad scan-check scan-check-bad target-check target-check-bad \
	clock-check clock-check-bad four-state four-state-bad views-check lane-trial
ifdef ECO
OWN_CHECKS = scan-check target-check clock-check four-state views-check lane-trial eco-check eco-frozen-check
endif

.PHONY: revision-a revision-b signoff-a signoff-b own-checks outline-b fixed-edge-check fixed-edge-check-bad b-placement-report

signoff:
	$(MAKE) REVISION=a $(A_BUILD)/3_5_scan_stitch.odb
	$(MAKE) -j2 revision-a revision-b
	status=0; \
	$(MAKE) -j2 -k signoff-a signoff-b || status=1; \
	$(MAKE) -k REVISION=a own-checks views-check-bad lane-trial-bad || status=1; \
	$(MAKE) -k REVISION=b own-checks || status=1; \
	$(MAKE) -k fixed-edge-check fixed-edge-check-bad || status=1; \
	exit $$status

# Each revision to GDS and its hand-off views, which sign-off compares with the committed ones.
revision-a:
	$(MAKE) REVISION=a gds views

revision-b:
	$(MAKE) REVISION=b gds views

signoff-a:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Revision B's frozen checks read revision A's final database.
signoff-b:
	signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# revision B's core height for 53% from revision A's final database (doc/plan.rst, Outline)
outline-b:
	OUTLINE_DB=$(A_BUILD)/6_final.odb $(OPENROAD_PYTHON) scripts/outline_b.py

# revision B's cells against their scaled revision A places, and the scan hop wire of both
B_REPORT_DB ?= $(B_BUILD)/6_final.odb
b-placement-report:
	PLACE_SOURCE_DB=$(A_BUILD)/3_place.odb SYNTH_DB=$(B_BUILD)/2_floorplan.odb B_DB=$(B_REPORT_DB) \
	  A_DB=$(A_BUILD)/6_final.odb $(OPENROAD_PYTHON) scripts/report_b_placement.py

# revision B's west, east and south edges, north pin order and M7 tracks against revision A
EDGES_B_DB ?= $(B_BUILD)/6_final.odb
EDGES_ENV = EDGES_A_DB=$(A_BUILD)/6_final.odb EDGES_B_DB=$(EDGES_B_DB)
fixed-edge-check:
	$(EDGES_ENV) $(OPENROAD_PYTHON) scripts/check_fixed_edges.py

fixed-edge-check-bad:
	$(EDGES_ENV) EDGES_DAMAGE=tests/cases/fixed_edges_bad.json python3 scripts/expect_failures.py \
	  tests/cases/fixed_edges_bad.json $(B_BUILD)/checks/fixed_edges_bad.log $(OPENROAD_PYTHON) scripts/check_fixed_edges.py

include flow/checks.mk
include flow/views.mk
include flow/lanes.mk
include mk/eco1.mk
include flow/functional_eco.mk
