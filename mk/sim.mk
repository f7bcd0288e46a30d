# Verilator build and run of the testbench outside sign-off
#   make -f mk/sim.mk sim TEST=workload SEED=1
#   make -f mk/sim.mk regress      (every run listed in design.json, then the workload seed sweep)
#   make -f mk/sim.mk probes       (runs with directed cases, bench plus tb/hessle_mre_probes.sv)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/sim
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1.111
THREADS ?= 4
PLUSARGS ?=
# a copy of the design's folders, to try the bench on a planted fault
DESIGN_ROOT ?= $(ROOT)

DESIGN_FILES := $(shell cd $(DESIGN_ROOT) && python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("$(ROOT)/design.json"))["files"] for f in sorted(glob.glob(p))))')
BENCH_FILES := $(shell cd $(ROOT) && python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["bench"]["files"] for f in sorted(glob.glob(p))))')
MODEL_FILES := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
SOURCES := $(addprefix $(DESIGN_ROOT)/,$(DESIGN_FILES)) $(MODEL_FILES) $(addprefix $(ROOT)/,$(BENCH_FILES))
PROBE_FILE := $(ROOT)/tb/hessle_mre_probes.sv

# runs holding directed cases, and the cases whose preconditions the probes confirm
PROBE_CASES := workload: fanout256:empty_polls,dead_links,same_cycle_link same_interface:act_order bank:link_busy_bank,reuse_dropped_link,spill_dropped_link,two_bank,bank_hog,arrival_tails drops,backpressure,exhaust: config,fanout1: reset_core:reset_outstanding,reset_queues old_heads:old_heads

VERILATE = verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module hessle_mre_tb \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000

.PHONY: build sim regress probes clean

build: $(BUILD)/hessle_mre_tb

$(BUILD)/hessle_mre_tb: $(SOURCES) $(ROOT)/design.json
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD)/obj -o ../hessle_mre_tb $(SOURCES)

$(BUILD)/probes/hessle_mre_tb: $(SOURCES) $(PROBE_FILE) $(ROOT)/design.json
	mkdir -p $(BUILD)/probes
	$(VERILATE) -Mdir $(BUILD)/probes/obj -o ../hessle_mre_tb $(SOURCES) $(PROBE_FILE)

sim: $(BUILD)/hessle_mre_tb
	cd $(ROOT) && $(BUILD)/hessle_mre_tb +verilator+seed+$(SEED) +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS)

# Each plusargs entry of design.json, as sign-off runs them, then +test=workload
# for every seed of SWEEP_SEEDS. A run passes when it exits with 0 and its last
# BENCH line is BENCH PASS. The worst figures of the sweep are then held to the
# goals of signoff/hessle_mre.limits.toml.
SWEEP_SEEDS ?= $(shell seq 1 32)

regress: $(BUILD)/hessle_mre_tb
	cd $(ROOT) && { python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
	  for seed in $(SWEEP_SEEDS); do echo "+test=workload +seed=$$seed sweep"; done; } | \
	{ failed=0; rm -f $(BUILD)/sweep.figures; \
	while read -r args; do \
	  sweep=0; case "$$args" in *" sweep") sweep=1; args=$${args% sweep};; esac; \
	  start=$$(date +%s.%N); \
	  $(BUILD)/hessle_mre_tb +verilator+seed+$(SEED) $$args $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep '^BENCH' $(BUILD)/run.log | tail -1 | cut -c1-10); \
	  if [ $$status -ne 0 ]; then verdict="exit $$status"; fi; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	  printf '%-40s %-12s %6.2f s  %s\n' "$$args" "$$verdict" \
	    "$$(echo "$$end - $$start" | bc)" "$$(grep '^FIGURE' $(BUILD)/run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  if [ $$sweep -eq 1 ]; then grep '^FIGURE' $(BUILD)/run.log >> $(BUILD)/sweep.figures; fi; \
	done; \
	python3 $(ROOT)/mk/sweep_worst.py $(BUILD)/sweep.figures $(ROOT)/signoff/hessle_mre.limits.toml $(words $(SWEEP_SEEDS)) || failed=$$((failed + 1)); \
	rm -f $(BUILD)/sweep.figures; \
	echo "regress: $$failed failure(s)"; [ $$failed -eq 0 ]; }

# The runs of PROBE_CASES with their design.json plusargs, on the probe build.
# Each must pass, print a confirmed PRECONDITION line for each of its cases and
# its pick lead line.
probes: $(BUILD)/probes/hessle_mre_tb
	cd $(ROOT) && failed=0; \
	for entry in $(PROBE_CASES); do \
	  run=$${entry%%:*}; \
	  args=$$(python3 -c 'import json, sys; print(next(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[1]))' $$run); \
	  log=$(BUILD)/probes/$$run.log; \
	  $(BUILD)/probes/hessle_mre_tb +verilator+seed+$(SEED) $$args $(PLUSARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -1 | cut -c1-10); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "probes: $$args failed (exit $$status, $${verdict:-no verdict}), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	  if grep -q '^PROBE picks:.* 0 over the limit$$' $$log; then \
	    grep '^PROBE picks:' $$log; \
	  else \
	    echo "probes: picks too early or no pick line in $$args, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	  for name in $$(echo $${entry#*:} | tr ',' ' '); do \
	    if grep -q "^PRECONDITION $$name: confirmed" $$log; then \
	      grep "^PRECONDITION $$name: confirmed" $$log; \
	    else \
	      echo "probes: precondition of $$name not confirmed in $$args, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "probes: $$failed failure(s)"; [ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
