# Functional ECO 1: the patched netlist's difference applied to the base's final database

ECO_WORK       = $(B)/eco

$(filter $(ECO_COPY)/%,$(RTL_FILES)): $(ECO_COPY)/.applied

# difference by function, with registers, macros and ports as cut points
$(STAMPS)/eco_diff: FORCE $(B)/1_synth.v $(ECO_BASE_NETLIST) flow/eco_diff.py | $(KIT_UNPACKED)
	$(call stamp,$(ECO_ROUNDS) $(ECO_CELL_PREFIX))

$(ECO_WORK)/change.json: $(STAMPS)/eco_diff
	@mkdir -p $(ECO_WORK)
	$(call run,7_1_eco_diff,$(ECO_DIFF) --prefix $(ECO_CELL_PREFIX) --database $(ECO_BASE_NETLIST) --patched $(B)/1_synth.v --out $(ECO_WORK))

# new cells at the centroid of their pins
$(STAMPS)/eco_apply: FORCE $(ECO_WORK)/change.json $(ECO_BASE_DB) flow/eco_apply.py
	$(call stamp,apply)

$(ECO_WORK)/apply.odb: $(STAMPS)/eco_apply
	$(call run,7_2_eco_apply,$(OPENROAD_PYTHON) flow/eco_apply.py --db $(ECO_BASE_DB) --change $(ECO_WORK)/change.json \
	  --out $@ --report $(ECO_WORK)/apply_report.txt --touched $(ECO_WORK)/nets_touched.txt)

# legalized beside their loads with every base cell locked, touched nets rerouted
$(STAMPS)/eco_route: FORCE $(ECO_WORK)/apply.odb flow/eco1_route.py flow/eco_guides.tcl $(BACKEND_TCL)
	$(call stamp,$(ECO_SETUP_MARGIN_PS) $(ECO_PADDING_SITES) $(ROUTING_ADJUSTMENTS) $(ROUTING_ITERATIONS) $(REPAIR_SETTINGS))

$(B)/5_route.odb: $(STAMPS)/eco_route
	$(call run,7_3_eco_route,ECO_APPLY_DB=$(ECO_WORK)/apply.odb ECO_TOUCHED=$(ECO_WORK)/nets_touched.txt \
	  $(OPENROAD_PYTHON) flow/eco1_route.py)

# The repair stage routes any net left without wires on guides of its own.
$(STAMPS)/eco: flow/eco_guides.tcl

# cells added, removed, resized and moved, and nets rerouted, against the base
.PHONY: eco-report eco-check eco-check-bad
eco-report: $(B)/7_eco_report.txt
$(B)/7_eco_report.txt: $(B)/6_final.odb $(ECO_BASE_DB) scripts/eco_report.py
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_FINAL_DB=$(B)/6_final.odb ECO_REPORT=$@ ECO_BOXES=$(B)/7_eco_cells.json \
	  $(OPENROAD_PYTHON) scripts/eco_report.py

# routed layout with the new cells marked
.PHONY: eco-picture
eco-picture: $(B)/7_eco_routed.png
$(B)/7_eco_routed.png: $(B)/6_final.gds $(B)/7_eco_report.txt flow/eco_picture.py
	$${PYTHON_EXE:-python3} flow/eco_picture.py $(B)/6_final.gds $(B)/7_eco_cells.json $@

# The final netlist must match the patched synthesis at every endpoint, on other patterns than
# the difference drew, and the base's netlist must not.
eco-check: $(B)/6_final.v $(B)/1_synth.v | $(KIT_UNPACKED)
	$(ECO_DIFF) --prefix $(ECO_CELL_PREFIX) --database $(B)/6_final.v --patched $(B)/1_synth.v --seed 2 --out $(ECO_WORK)/check --expect-same

eco-check-bad: $(ECO_BASE_NETLIST) $(B)/1_synth.v | $(KIT_UNPACKED)
	@if $(ECO_DIFF) --prefix $(ECO_CELL_PREFIX) --database $(ECO_BASE_NETLIST) --patched $(B)/1_synth.v --seed 2 --out $(ECO_WORK)/check_bad \
	    --expect-same > $(ECO_WORK)/check_bad.log 2>&1; then \
	  echo "eco-check-bad: the base netlist passed"; exit 1; \
	fi
	@grep -m1 "changed" $(ECO_WORK)/check_bad.log
	@echo "eco-check-bad: the base netlist was rejected"

# The [frozen] table of the level's configuration lists the removed and moved cells. It is committed, so that
# the configuration reads without a build, and the check compares it with the change list.
ECO_FROZEN = signoff/$(DESIGN)$(if $(filter b,$(REVISION)),_b)_$(ECO).frozen.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_WORK)/change.json $(B)/7_eco_report.txt
	python3 scripts/eco_frozen.py $^ $(ECO_BASE_DB) $(ECO_FROZEN)

eco-frozen-check: $(ECO_WORK)/change.json $(B)/7_eco_report.txt
	python3 scripts/eco_frozen.py $^ $(ECO_BASE_DB) $(ECO_WORK)/frozen.toml
	diff -u $(ECO_FROZEN) $(ECO_WORK)/frozen.toml
