# ============================================================================
# Makefile                       Build, test and sign-off of both levels
# ============================================================================

SHELL        := /bin/bash
export TMPDIR ?= /tmp
PYTHON       ?= python3
SIGNOFF      ?= signoff
BUILD        := build

.PHONY: all model-test bench function function-lane function-top top-early-synth ci clean

all: ci

-include flow/rbs_lane.mk
-include flow/rbs_top.mk
-include flow/handoff.mk
-include tests/checks.mk
-include tests/macro_reset.mk
-include tests/signoff_checks.mk
-include tests/power_report.mk

# ----------------------------------------------------------------------------
# Models and benches
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) tests/test_lane_model.py
	$(PYTHON) tests/test_top_model.py

bench:
	$(SIGNOFF) run signoff/rbs_lane.toml --only lock,design,bench --out $(BUILD)/signoff/lane_bench
	$(SIGNOFF) run signoff/rbs_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_bench

# Benches, coverage and mutants at both levels
function: function-lane function-top

function-lane:
	$(SIGNOFF) run signoff/rbs_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lane_function

function-top:
	$(SIGNOFF) run signoff/rbs_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/top_function

# The top is judged early on its synthesized netlist, since CI places only
# the lane. Only the Yosys steps run, because the flow's own synthesis stage
# reads the lane's views, which CI does not build.
top-early-synth:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	$(SIGNOFF) run signoff/rbs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/rbs_top/early_synth

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test reset-sim macro-reset function lane-ci top-early-synth

# ----------------------------------------------------------------------------
# Sign-off of every level, from a clean checkout
# ----------------------------------------------------------------------------

# Every step runs whatever fails before it, so that one run shows every miss.
.PHONY: signoff
signoff:
	-$(MAKE) lane-final lane-views
	-$(SIGNOFF) run signoff/rbs_lane.toml --out $(BUILD)/signoff/rbs_lane
	-$(MAKE) top-final handoff
	-$(SIGNOFF) run signoff/rbs_top.toml --out $(BUILD)/signoff/rbs_top
	-$(MAKE) model-test reset-sim macro-reset
	-$(MAKE) scan-sim SCAN_LANE_NETLIST=$(BUILD)/signoff/rbs_lane/layout/final.v \
	  SCAN_TOP_NETLIST=$(BUILD)/signoff/rbs_top/layout/final.v
	-$(MAKE) bist-sim BIST_TOP_NETLIST=$(BUILD)/signoff/rbs_top/layout/final.v \
	  BIST_LANE_NETLIST=$(BUILD)/signoff/rbs_lane/layout/final.v
	-$(MAKE) flat-timing current-density

clean:
	rm -rf $(BUILD)/*
