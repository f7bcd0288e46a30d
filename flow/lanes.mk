# Chip-level trial of the reserved M7 lanes over a committed abstract (runs/lane_trial.rst)

LANE_LEF      ?= $(VIEWS_COMMITTED)/$(DESIGN).lef
LANE_DIR      ?= $(B)/lanes
LANE_NETS      = 64
LANE_FIRST     = 592
LANE_THREADS   = 4
LANE_ITERATIONS = 0
LANE_TIMEOUT   = 900
LANE_ENV = LANE_LEF=$(LANE_LEF) LANE_DIR=$(LANE_DIR) LANE_LOG=$(LANE_DIR)/lane_trial.log LANE_NETS=$(LANE_NETS) \
	LANE_FIRST=$(LANE_FIRST) LANE_THREADS=$(LANE_THREADS) LANE_ITERATIONS=$(LANE_ITERATIONS)

.PHONY: lane-trial lane-trial-bad

# The global router's overflow is printed but not judged, because it gives the lanes no capacity.
# The detailed router gets guides along the reserved tracks instead.
lane-trial:
	@rm -rf $(LANE_DIR) && mkdir -p $(LANE_DIR)
	@start=$$(date +%s); \
	if ! $(LANE_ENV) timeout $(LANE_TIMEOUT) openroad -no_splash -exit -threads $(LANE_THREADS) flow/lane_trial.tcl > $(LANE_DIR)/lane_trial.log 2>&1; then \
	  grep -E 'ERROR|Error' $(LANE_DIR)/lane_trial.log | tail -20; echo "lane-trial: FAIL, the trial stopped or ran past $(LANE_TIMEOUT) s ($(LANE_DIR)/lane_trial.log)"; exit 1; \
	fi; \
	echo "[lanes] routed in $$(( $$(date +%s) - start )) s"
	@$(LANE_ENV) $(OPENROAD_PYTHON) scripts/check_lanes.py

# The 1.0 abstract wrote the block's two tracks between lanes as one 0.096 um obstruction, which
# the detailed router must find too close to every bus wire.
LANE_BAD_DIR = $(B)/lanes_bad
lane-trial-bad:
	@mkdir -p $(LANE_BAD_DIR)
	git show a9cb866:views/a/$(DESIGN).lef > $(LANE_BAD_DIR)/$(DESIGN).lef
	python3 scripts/expect_failures.py tests/cases/lanes_bad.json $(LANE_BAD_DIR)/check.log \
	  $(MAKE) --no-print-directory lane-trial LANE_LEF=$(LANE_BAD_DIR)/$(DESIGN).lef LANE_DIR=$(LANE_BAD_DIR)/trial
