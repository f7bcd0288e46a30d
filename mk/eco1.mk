# Functional ECO 1: the frozen sources copied to build/eco1 with eco/eco1_empty_interface.patch applied

.PHONY: eco1 eco1-regress eco1-probes eco1-model

ECO1_DIR := build/eco1
ECO1_PATCH := eco/eco1_empty_interface.patch
ECO1_STAMP := build/eco1.stamp
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.m model/*.py mk/sim.mk mk/model.mk mk/*.py)) \
  design.json signoff/hessle_mre.limits.toml doc/interface.rst

# patched RTL for synthesis, from the copy's own design.json once it is made
ECO1_RTL_FILES = $(addprefix $(ECO1_DIR)/,$(shell cd $(if $(wildcard $(ECO1_DIR)/.applied),$(ECO1_DIR),.) && \
  python3 -c 'import glob, json; print(" ".join(name for pattern in json.load(open("design.json"))["files"] for name in sorted(glob.glob(pattern))))'))

eco1: $(ECO1_DIR)/hessle_mre_eco1.json

$(ECO1_STAMP): FORCE $(ECO1_PATCH) $(ECO1_SOURCES)
	$(call stamp,eco1)

# The copy is made again from scratch whenever the patch or a frozen file changes. Fuzz is
# not allowed, so a patch that no longer fits the frozen files stops here.
$(ECO1_DIR)/.applied: $(ECO1_STAMP)
	rm -rf $(ECO1_DIR)
	mkdir -p $(ECO1_DIR)
	cp --parents $(ECO1_SOURCES) $(ECO1_DIR)/
	@if ! patch -p1 --dry-run --batch --fuzz=0 -d $(ECO1_DIR) < $(ECO1_PATCH) > $(ECO1_DIR)/patch.log 2>&1; then \
	  cat $(ECO1_DIR)/patch.log; echo "eco1: $(ECO1_PATCH) does not apply to the frozen sources"; exit 1; \
	fi
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1_DIR) < $(ECO1_PATCH)
	touch $@

# design file for sign-off, its paths relative to the project root
$(ECO1_DIR)/hessle_mre_eco1.json: $(ECO1_DIR)/.applied scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO1_DIR) $@

# The simulator build keeps sim.mk's own thread count, not the flow's THREADS.
eco1-regress: $(ECO1_DIR)/.applied
	$(MAKE) -f $(ECO1_DIR)/mk/sim.mk regress THREADS=4

eco1-probes: $(ECO1_DIR)/.applied
	$(MAKE) -f $(ECO1_DIR)/mk/sim.mk probes THREADS=4

eco1-model: $(ECO1_DIR)/.applied
	$(MAKE) -C $(ECO1_DIR) -f mk/model.mk model
