# ============================================================================
# Makefile                       Build, test and sign-off of both levels
# ============================================================================

SHELL        := /bin/bash
export TMPDIR ?= /tmp
PYTHON       ?= python3
SIGNOFF      ?= signoff
BUILD        := build

.PHONY: all model-test bench bist-control-bench top-extra-bench function function-lane function-top top-early-synth ci clean

all: ci

-include flow/rbs_lane.mk
-include flow/rbs_top.mk
-include flow/handoff.mk
-include flow/extra_decks.mk
-include tests/checks.mk
-include tests/macro_reset.mk
-include tests/signoff_checks.mk
-include tests/power_report.mk
-include tests/layout_rules.mk

# ----------------------------------------------------------------------------
# Models and benches
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) tests/test_lane_model.py
	$(PYTHON) tests/test_top_model.py

# The BIST control alone, with the TAP's two bits arriving skewed
BIST_CONTROL_BUILD := $(BUILD)/bist_control

bist-control-bench:
	mkdir -p $(BIST_CONTROL_BUILD)
	iverilog -g2012 -s rbs_bist_control_tb -o $(BIST_CONTROL_BUILD)/bench \
	  rtl/common/rbs_sync.sv rtl/top/rbs_bist_control.sv tb/rbs_bist_control_tb.sv
	vvp -n $(BIST_CONTROL_BUILD)/bench | tee $(BIST_CONTROL_BUILD)/run.log
	grep -qx 'BENCH PASS' $(BIST_CONTROL_BUILD)/run.log && ! grep -q 'BENCH FAIL' $(BIST_CONTROL_BUILD)/run.log

# Top bench runs beyond the twelve that sign-off's bench check takes. They
# build as sign-off builds the bench, and each must end on BENCH PASS.
TOP_EXTRA_BUILD := $(BUILD)/top_extra_bench
TOP_EXTRA_TESTS := core_reset_cut late_frames

top-extra-bench:
	rm -rf $(TOP_EXTRA_BUILD); mkdir -p $(TOP_EXTRA_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 3 --output-split-cfuncs 1000 -j 3 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(TOP_EXTRA_BUILD)/obj --top-module rbs_top_tb -o bench -Irtl/pkg \
	  rtl/pkg/*.sv tb/rbs_sram_models.sv tests/top_extra_bench/clock_gate_model.sv \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
	  tb/rbs_top_ahb.sv tb/rbs_top_tap.sv tb/rbs_top_tb.sv > $(TOP_EXTRA_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TOP_EXTRA_BUILD)/build.log; exit 1; }
	@failed=0; for test in $(TOP_EXTRA_TESTS); do \
	  $(TOP_EXTRA_BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=8.51 > $(TOP_EXTRA_BUILD)/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(TOP_EXTRA_BUILD)/$$test.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' $(TOP_EXTRA_BUILD)/$$test.log; then \
	    echo "top bench $$test: pass"; \
	  else \
	    echo "top bench $$test: FAIL"; tail -n 5 $(TOP_EXTRA_BUILD)/$$test.log; failed=1; \
	  fi; \
	done; exit $$failed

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

ci: model-test bist-control-bench top-extra-bench reset-sim macro-reset function lane-ci top-early-synth stitch-test

# ----------------------------------------------------------------------------
# Sign-off of every level, from a clean checkout
# ----------------------------------------------------------------------------

# Every step runs whatever fails before it, so that one run shows every miss.
# Each level is judged twice, by a plain run and by a run to the release
# bars, in which nothing may be open. The lane's runs go beside the top's
# build and the top's beside the RTL simulations. The top's runs start only
# once the lane's have ended, because its levels, drc and lvs checks read
# the lane's verdict and layout. The netlist simulations come after the
# top's runs, since beside them the release build's scan shift and BIST
# simulations ran past their 300 s limit. SIGNOFF_RECORD=--record renews
# runs/signoff.csv from the plain runs.
# A release run's record check reads runs/signoff.csv when it ends, and the
# plain run renews that file at its own end, so each release run must end
# after its level's plain run. The lane's runs follow each other beside the
# top's build. The top's release run starts TOP_RELEASE_DELAY seconds after
# its plain run. In run V the lane's release run, started with its plain
# run, ended first and read release 1.2's figures.
SIGNOFF_RECORD ?=
SIGNOFF_LOGS   := $(BUILD)/signoff_logs
TOP_RELEASE_DELAY ?= 600

.PHONY: signoff
signoff:
	-$(MAKE) lane-final lane-views
	-mkdir -p $(SIGNOFF_LOGS); \
	  ( $(SIGNOFF) run signoff/rbs_lane.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rbs_lane \
	    > $(SIGNOFF_LOGS)/rbs_lane.log 2>&1; \
	    $(SIGNOFF) run signoff/rbs_lane.toml --release --out $(BUILD)/signoff/release/rbs_lane \
	    > $(SIGNOFF_LOGS)/rbs_lane_release.log 2>&1 ) & lane=$$!; \
	  $(MAKE) top-final handoff; wait $$lane; \
	  cat $(SIGNOFF_LOGS)/rbs_lane.log $(SIGNOFF_LOGS)/rbs_lane_release.log
	-$(SIGNOFF) run signoff/rbs_top.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rbs_top \
	    > $(SIGNOFF_LOGS)/rbs_top.log 2>&1 & plain=$$!; \
	  ( sleep $(TOP_RELEASE_DELAY); $(SIGNOFF) run signoff/rbs_top.toml --release --out $(BUILD)/signoff/release/rbs_top \
	    > $(SIGNOFF_LOGS)/rbs_top_release.log 2>&1 ) & release=$$!; \
	  $(MAKE) -k model-test reset-sim macro-reset; wait $$plain $$release; \
	  cat $(SIGNOFF_LOGS)/rbs_top.log $(SIGNOFF_LOGS)/rbs_top_release.log
	-$(MAKE) -k scan-sim bist-sim flat-caps flat-timing edge-views current-density layout-rules power-report

clean:
	rm -rf $(BUILD)/*
