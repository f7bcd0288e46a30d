# Hessle-MRE checks of the routed design for the targets that the sign-off command does not judge

CHECKS_DIR     = $(B)/checks
TARGET_DB     ?= $(B)/6_final.odb
CLOCK_DB      ?= $(B)/6_final.odb
CLOCK_SPEF    ?= $(B)/6_final.spef
CLOCK_CORNERS  = slow fast
FOUR_STATE_NETLIST ?= $(B)/6_final.v
FOUR_STATE_TIMEOUT = 900
SLVT_SHARE_LIMIT = 32
ASPECT_RATIO  ?= 1.2
ASPECT_TOLERANCE = 0.02
# The outline is fixed for 48% on the routed database; the placed database keeps the wide band.
ROUTED_UTILISATION_TOLERANCE = 2

export SLVT_SHARE_LIMIT ASPECT_RATIO ASPECT_TOLERANCE

.PHONY: target-check target-check-bad clock-check clock-check-bad four-state four-state-bad

# utilisation, SLVT share, outline aspect ratio and pin edges
target-check: $(TARGET_DB)
	TARGET_DB=$(TARGET_DB) UTILISATION_TOLERANCE=$(ROUTED_UTILISATION_TOLERANCE) $(OPENROAD_PYTHON) scripts/check_targets.py

target-check-bad: $(TARGET_DB)
	TARGET_DB=$(TARGET_DB) UTILISATION_TOLERANCE=$(ROUTED_UTILISATION_TOLERANCE) TARGET_DAMAGE=tests/cases/targets_bad.json python3 scripts/expect_failures.py \
	  tests/cases/targets_bad.json $(CHECKS_DIR)/target_check_bad.log $(OPENROAD_PYTHON) scripts/check_targets.py

# insertion delay and skew by clock and corner, one corner a session
clock-check: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner $(OPENROAD) scripts/report_clock.tcl \
	    > $(CHECKS_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -v -e '^\[INFO' -e '^\[WARNING' $(CHECKS_DIR)/clock_$$corner.log || true; \
	done > $(CHECKS_DIR)/clock_report.txt; \
	cat $(CHECKS_DIR)/clock_report.txt; \
	exit $$status

clock-check-bad: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=slow CLOCK_DAMAGE=tests/cases/clock_bad.json \
	  python3 scripts/expect_failures.py tests/cases/clock_bad.json $(CHECKS_DIR)/clock_check_bad.log \
	  $(OPENROAD) scripts/report_clock.tcl

# four-state simulation of the final netlist
four-state: $(FOUR_STATE_NETLIST)
	python3 scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state \
	  --timeout $(FOUR_STATE_TIMEOUT)

four-state-bad: $(FOUR_STATE_NETLIST)
	python3 scripts/expect_failures.py tests/cases/four_state_bad.json $(CHECKS_DIR)/four_state_bad.log \
	  python3 scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state_bad \
	  --timeout $(FOUR_STATE_TIMEOUT) --damage tests/cases/four_state_bad.json
