# Functional ECO: netlist difference of a patched synthesis against a routed database
# (flow/eco_diff.py). The ECO levels' stages are in flow/eco1_stages.mk.

ECO_DIR       ?= $(B)/eco_diff
ECO_LIBERTY    = $(KIT_DIR)/asap7sc7p5t_*_SS_*.lib $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_ROUNDS    ?= 8
ECO_DIFF = python3 flow/eco_diff.py --liberty $(ECO_LIBERTY) --rounds $(ECO_ROUNDS)

.PHONY: eco-diff-check-bad

# The base synthesis against itself with two gates changed must fail the same check.
eco-diff-check-bad: $(B)/1_synth.v | $(KIT_UNPACKED)
	python3 scripts/expect_failures.py tests/cases/eco_diff_bad.json $(ECO_DIR)/check_bad.log \
	  $(ECO_DIFF) --database $(B)/1_synth.v --patched $(B)/1_synth.v --damage tests/cases/eco_diff_bad.json \
	  --out $(ECO_DIR)/check_bad --expect-same
