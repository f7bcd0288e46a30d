# Verilator build and run of the testbench outside sign-off
#   make -f mk/sim.mk sim TEST=workload SEED=1
#   make -f mk/sim.mk regress      (every run listed in design.json)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/sim
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1.111
THREADS ?= 4
PLUSARGS ?=

DESIGN_FILES := $(shell cd $(ROOT) && python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
BENCH_FILES := $(shell cd $(ROOT) && python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["bench"]["files"] for f in sorted(glob.glob(p))))')
MODEL_FILES := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
SOURCES := $(addprefix $(ROOT)/,$(DESIGN_FILES)) $(MODEL_FILES) $(addprefix $(ROOT)/,$(BENCH_FILES))

.PHONY: build sim regress clean

build: $(BUILD)/hessle_mre_tb

$(BUILD)/hessle_mre_tb: $(SOURCES) $(ROOT)/design.json
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module hessle_mre_tb \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  -Mdir $(BUILD)/obj -o ../hessle_mre_tb $(SOURCES)

sim: $(BUILD)/hessle_mre_tb
	cd $(ROOT) && $(BUILD)/hessle_mre_tb +verilator+seed+$(SEED) +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS)

# each plusargs entry of design.json, as sign-off runs them
regress: $(BUILD)/hessle_mre_tb
	cd $(ROOT) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r args; do \
	  start=$$(date +%s.%N); \
	  $(BUILD)/hessle_mre_tb +verilator+seed+$(SEED) $$args +period_ns=$(PERIOD_NS) > $(BUILD)/run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-40s %-12s %6.2f s  %s\n' "$$args" "$$(grep '^BENCH' $(BUILD)/run.log | tail -1 | cut -c1-10)" \
	    "$$(echo "$$end - $$start" | bc)" "$$(grep '^FIGURE' $(BUILD)/run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done

clean:
	rm -rf $(BUILD)
