# Functional ECO: netlist difference of a patched synthesis against a routed database, and its
# application to that database. Legalization, routing and repair of the result are later stages.

ECO_START_DB  ?= $(B)/6_final.odb
# synthesized netlist of the patched RTL, from flow/synth.tcl
ECO_PATCHED   ?=
ECO_DIR       ?= $(B)/eco_diff
ECO_LIBERTY    = $(KIT_DIR)/asap7sc7p5t_*_SS_*.lib $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_ROUNDS    ?= 8
# The self-check draws other patterns than the difference did.
ECO_CHECK_SEED ?= 2
ECO_DIFF = python3 flow/eco_diff.py --liberty $(ECO_LIBERTY) --rounds $(ECO_ROUNDS)
# The ECO's own steps are light and run on two threads beside the flow.
ECO_OPENROAD = openroad -no_splash -exit -threads 2

.PHONY: eco-diff eco-apply eco-diff-check eco-diff-check-bad

$(ECO_DIR)/start.v: $(ECO_START_DB) flow/eco_netlist.tcl
	@mkdir -p $(ECO_DIR)
	ECO_NETLIST_DB=$(ECO_START_DB) ECO_NETLIST=$@ $(ECO_OPENROAD) flow/eco_netlist.tcl > $(ECO_DIR)/start_netlist.log 2>&1

$(ECO_DIR)/change.json: $(ECO_DIR)/start.v $(ECO_PATCHED) flow/eco_diff.py | $(KIT_UNPACKED)
	@test -n "$(ECO_PATCHED)" || { echo "ECO_PATCHED must name the patched synthesis netlist"; exit 1; }
	$(ECO_DIFF) --database $(ECO_DIR)/start.v --patched $(ECO_PATCHED) --out $(ECO_DIR)

$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.v &: $(ECO_DIR)/change.json flow/eco_apply.py
	$(OPENROAD_PYTHON) -threads 2 flow/eco_apply.py --db $(ECO_START_DB) --change $< --out $(ECO_DIR)/eco.odb \
	  --verilog $(ECO_DIR)/eco.v --report $(ECO_DIR)/apply_report.txt --touched $(ECO_DIR)/nets_touched.txt

eco-diff: $(ECO_DIR)/change.json
eco-apply: $(ECO_DIR)/eco.odb

# The database after the change must match the patched netlist at every endpoint.
eco-diff-check: $(ECO_DIR)/eco.v | $(KIT_UNPACKED)
	@test -n "$(ECO_PATCHED)" || { echo "ECO_PATCHED must name the patched synthesis netlist"; exit 1; }
	$(ECO_DIFF) --database $(ECO_DIR)/eco.v --patched $(ECO_PATCHED) --seed $(ECO_CHECK_SEED) \
	  --out $(ECO_DIR)/check --expect-same

# The base synthesis against itself with two gates changed must fail the same check.
eco-diff-check-bad: $(B)/1_synth.v | $(KIT_UNPACKED)
	python3 scripts/expect_failures.py tests/cases/eco_diff_bad.json $(ECO_DIR)/check_bad.log \
	  $(ECO_DIFF) --database $(B)/1_synth.v --patched $(B)/1_synth.v --damage tests/cases/eco_diff_bad.json \
	  --out $(ECO_DIR)/check_bad --expect-same
