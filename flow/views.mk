# Hessle-MRE hand-off views of a routed revision

REVISION      ?= a
VIEWS          = $(B)/views
VIEWS_DB       = $(B)/6_final.odb
VIEW_CORNERS   = slow typical fast
VIEW_MODES     = func shift
VIEWS_COMMITTED ?= views/$(REVISION)

VIEW_LEF       = $(VIEWS)/$(DESIGN).lef
VIEW_PINS      = $(VIEWS)/$(DESIGN)_pins.csv
VIEW_SPEF      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIBERTY   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_EARLY_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_early.lib)
VIEW_SDC       = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_NETLIST   = $(VIEWS)/$(DESIGN).v
VIEW_TEXT      = $(VIEW_LEF) $(VIEW_PINS) $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_SDC)

.PHONY: views views-check views-check-bad views-commit

views: $(VIEWS)/manifest.txt

# abstract and pin file
$(STAMPS)/views_abstract: FORCE $(VIEWS_DB) flow/abstract.py flow/cell_antenna.py
	$(call stamp,$(M7_RESERVED_EVERY))

$(VIEW_LEF): $(STAMPS)/views_abstract
	@mkdir -p $(VIEWS)
	$(call run,7_views_abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ VIEWS_PINS=$(VIEW_PINS) $(OPENROAD_PYTHON) flow/abstract.py)

$(VIEW_PINS): $(VIEW_LEF)

# parasitics
# The kit has one set of extraction rules, so one extraction serves every corner and the
# three files are copies of it.
$(STAMPS)/views_spef: FORCE $(VIEWS_DB) flow/extract.tcl
	$(call stamp,spef)

$(VIEWS)/$(DESIGN)_slow.spef: $(STAMPS)/views_spef
	@mkdir -p $(VIEWS)
	$(call run,7_views_spef,EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)
	@test -s $@ || { echo "7_views_spef: no SPEF written, see $(LOGS)/7_views_spef.log"; exit 1; }

$(VIEWS)/$(DESIGN)_typical.spef $(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_slow.spef
	cp $< $@

# timing models, one session a corner
$(addprefix $(STAMPS)/views_liberty_,$(VIEW_CORNERS)): $(STAMPS)/views_liberty_%: FORCE $(VIEWS_DB) \
    $(VIEWS)/$(DESIGN)_%.spef flow/timing_model.py flow/corner_session.py flow/constraints/model.sdc | $(KIT_UNPACKED)
	$(call stamp,$* $(PRIMARY_VT) $(OTHER_VT))

$(VIEW_LIBERTY): $(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_liberty_%
	$(call run,7_views_liberty_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/$(DESIGN)_$*.spef VIEWS_CORNER=$* \
	  VIEWS_LIBERTY=$@ VIEWS_LIBERTY_EARLY=$(VIEWS)/$(DESIGN)_$*_early.lib $(OPENROAD_PYTHON) flow/timing_model.py)

$(VIEW_EARLY_LIBERTY): $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN)_%.lib

# constraints by mode, self-contained
$(addprefix $(STAMPS)/views_sdc_,$(VIEW_MODES)): $(STAMPS)/views_sdc_%: FORCE $(VIEWS_DB) \
    $(VIEWS)/$(DESIGN)_slow.spef flow/mode_sdc.tcl $(CONSTRAINT_FILES) flow/constraints/shift.sdc | $(KIT_UNPACKED)
	$(call stamp,$* $(PRIMARY_VT) $(OTHER_VT))

$(VIEW_SDC): $(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc_%
	$(call run,7_views_sdc_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/$(DESIGN)_slow.spef VIEWS_MODE=$* \
	  VIEWS_SDC=$@ $(OPENROAD) flow/mode_sdc.tcl)

# netlist
$(STAMPS)/views_netlist: FORCE $(B)/6_final.v
	$(call stamp,netlist)

$(VIEW_NETLIST): $(STAMPS)/views_netlist
	@mkdir -p $(VIEWS)
	cp $(B)/6_final.v $@

# The GDS is the flow's own and stays where it is. The manifest lists it with the views.
$(VIEWS)/manifest.txt: $(VIEW_TEXT) $(VIEW_SPEF) $(VIEW_NETLIST) $(B)/6_final.gds
	{ echo "# $(DESIGN) revision $(REVISION) hand-off views, sha256 of each, paths from $(B)"; \
	  cd $(B) && sha256sum 6_final.gds $(patsubst $(B)/%,%,$(VIEW_NETLIST) $(VIEW_TEXT) $(VIEW_SPEF)); } > $@
	@cat $@

# reference figures for the models, one session a corner
# OpenSTA reports early and late arrival at every eighth output, loaded with the first load of
# the models' tables, and the database gives the port nets' capacitance and the kit's limits.
VIEW_CHECK_LOAD_FF = 1.44
VIEW_CHECK_SAMPLE_EVERY = 8
KIT_NETLIST_DIR ?= /opt/pdk/asap7/netlist
VIEW_REFERENCE = $(foreach corner,$(VIEW_CORNERS),$(CHECKS_DIR)/views_reference_$(corner).json)

$(CHECKS_DIR)/views_reference_%.json: $(VIEWS_DB) $(VIEWS)/$(DESIGN)_%.spef scripts/view_reference.py \
    flow/corner_session.py flow/constraints/model.sdc | $(KIT_UNPACKED)
	@mkdir -p $(CHECKS_DIR)
	$(call run,7_views_reference_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/$(DESIGN)_$*.spef VIEWS_CORNER=$* \
	  VIEW_CHECK_LOAD_FF=$(VIEW_CHECK_LOAD_FF) VIEW_CHECK_SAMPLE_EVERY=$(VIEW_CHECK_SAMPLE_EVERY) \
	  VIEW_REFERENCE=$@ VIEW_REFERENCE_REPORT=$(CHECKS_DIR)/views_reference_$*.rpt $(OPENROAD_PYTHON) scripts/view_reference.py)

# abstract, pin file and timing models held to the database
VIEWS_CHECK = $(OPENROAD_PYTHON) scripts/check_views.py --db $(VIEWS_DB) --lef $(VIEW_LEF) --pins $(VIEW_PINS) \
	--liberty $(VIEW_LIBERTY) --early-liberty $(VIEW_EARLY_LIBERTY) --model-sdc flow/constraints/model.sdc \
	--reference $(VIEW_REFERENCE) \
	--cell-netlists $(KIT_NETLIST_DIR)

views-check: $(VIEW_LEF) $(VIEW_PINS) $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_REFERENCE)
	$(VIEWS_CHECK)

views-check-bad: $(VIEW_LEF) $(VIEW_PINS) $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_REFERENCE)
	python3 scripts/expect_failures.py tests/cases/views_bad.json $(CHECKS_DIR)/views_check_bad.log \
	  $(VIEWS_CHECK) --damage tests/cases/views_bad.json --work $(CHECKS_DIR)/views_bad

# The small text views are kept in the repository, so that sign-off can compare them with a rebuild.
views-commit: $(VIEW_TEXT)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEW_TEXT) $(VIEWS_COMMITTED)/
	@echo "views-commit: $(words $(VIEW_TEXT)) views copied to $(VIEWS_COMMITTED)/, from $(VIEWS_DB)"
