# ============================================================================
# eco1_checks.mk                 Project checks on the ECO 1 top
# ============================================================================

ECO1_SIGNOFF_RUN ?= build/signoff/rbs_top_eco1
ECO1_CHECKS      ?= build/eco1/checks
ECO1_RTL_CHANGED  = $(addprefix build/eco1/src/rtl/top/,rbs_ahb_slave.sv rbs_beam_output.sv rbs_config_master.sv rbs_top.sv)

.PHONY: eco1-checks eco1-bist-sim eco1-reset-sim eco1-signoff-checks eco1-function

# Every check runs, even after a failure, and the target fails if any did.
eco1-checks:
	@status=0; \
	for check in eco1-scan-sim eco1-bist-sim eco1-reset-sim eco1-signoff-checks; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "eco1-checks: PASS" || echo "eco1-checks: FAIL"; \
	exit $$status

eco1-bist-sim:
	$(MAKE) --no-print-directory bist-sim CHECKS_BUILD=$(ECO1_CHECKS) BIST_TOP_NETLIST=build/eco1/final.v

# The patched RTL files take the place of the released ones of the same name.
eco1-reset-sim:
	RESET_SIM_BUILD=$(ECO1_CHECKS)/reset_sim tests/reset_sim/run.sh rbs_top $(ECO1_RTL_CHANGED)

# Flat timing, lane edges and current density on the ECO's sign-off run
eco1-signoff-checks:
	@status=0; \
	for check in flat-timing edge-views current-density; do \
	  $(MAKE) --no-print-directory $$check TOP_SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) SIGNOFF_CHECKS_BUILD=$(ECO1_CHECKS) \
	    DENSITY_LEVELS=rbs_top_eco1 DENSITY_RUN_rbs_top_eco1=$(ECO1_SIGNOFF_RUN) || status=1; \
	done; \
	exit $$status

# Model tests, bench, coverage and mutants of the patched design, for CI
eco1-function: eco1-sources
	cd build/eco1/src && python3 tests/test_top_model.py
	$(SIGNOFF) run signoff/rbs_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_function
