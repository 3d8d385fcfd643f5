# ============================================================================
# power_report.mk                Power, IR and EM tables for the datasheet
# ============================================================================

PYTHON            ?= python3
SIGNOFF_TOP       ?= build/signoff/rbs_top
SIGNOFF_LANE      ?= build/signoff/rbs_lane
POWER_TOP_ODB     ?= $(SIGNOFF_TOP)/layout/final.odb
POWER_LANE_ODB    ?= $(SIGNOFF_LANE)/layout/final.odb
POWER_TOP_RUN     ?= top sign-off
POWER_LANE_RUN    ?= lane sign-off
POWER_LEF         ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_BUILD       ?= build/power_report
POWER_TABLES      ?= $(POWER_BUILD)/tables
POWER_DOC         := doc/power

POWER_RUN_rbs_lane := $(SIGNOFF_LANE)
POWER_RUN_rbs_top  := $(SIGNOFF_TOP)
POWER_ODB_rbs_lane := $(POWER_LANE_ODB)
POWER_ODB_rbs_top  := $(POWER_TOP_ODB)

.PHONY: power-report power-report-tables power-publish

POWER_TABLES_COMMAND = $(PYTHON) tests/power_report/power_report.py \
  --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) \
  --top-geometry $(POWER_BUILD)/geometry/rbs_top.tsv --lane-geometry $(POWER_BUILD)/geometry/rbs_lane.tsv \
  --top-density $(POWER_BUILD)/density/rbs_top.rpt --lane-density $(POWER_BUILD)/density/rbs_lane.rpt \
  --top-limits signoff/rbs_top.limits.toml --lane-limits signoff/rbs_lane.limits.toml \
  --top-run '$(POWER_TOP_RUN)' --lane-run '$(POWER_LANE_RUN)' --out $(POWER_TABLES)

# The density and geometry steps of the two levels may run in parallel.
power-report: power-report-density-rbs_lane power-report-density-rbs_top \
              power-report-geometry-rbs_lane power-report-geometry-rbs_top
	$(POWER_TABLES_COMMAND)

# Tables again from the density and geometry files already in POWER_BUILD
power-report-tables:
	$(POWER_TABLES_COMMAND)

# The committed tables in doc/power name the build that made them, so they
# are renewed only by this named step, from the density and geometry files
# of the build in POWER_BUILD: make power-publish POWER_RUN='run S, commit
# abc1234'. A sign-off run leaves the checkout as it found it.
power-publish:
	@test -n "$(POWER_RUN)" || { echo "power-publish: set POWER_RUN to the build's run and commit"; exit 1; }
	$(MAKE) power-report-tables POWER_TABLES=$(POWER_DOC) \
	  POWER_TOP_RUN='$(POWER_RUN), top sign-off' POWER_LANE_RUN='$(POWER_RUN), lane sign-off'

# The density check exits 1 on a current over its margin, and the tables
# still show that figure. A report that it could not finish has no verdict
# line, which the table script refuses.
power-report-density-%:
	@mkdir -p $(POWER_BUILD)/density
	@rm -f $(POWER_BUILD)/density/$*.rpt
	-DENSITY_ODB=$(POWER_ODB_$*) DENSITY_IR=$(POWER_RUN_$*)/ir \
	  DENSITY_CONFIG=signoff/$*.toml DENSITY_LEF=$(POWER_LEF) DENSITY_REPORT=$(POWER_BUILD)/density/$*.rpt \
	  openroad -no_init -no_splash -threads 1 -exit tests/current_density/current_density.tcl \
	  > $(POWER_BUILD)/density/$*.log 2>&1

power-report-geometry-%:
	@mkdir -p $(POWER_BUILD)/geometry
	GEOMETRY_ODB=$(POWER_ODB_$*) GEOMETRY_FILE=$(POWER_BUILD)/geometry/$*.tsv \
	  openroad -no_init -no_splash -threads 1 -exit tests/power_report/geometry.tcl \
	  > $(POWER_BUILD)/geometry/$*.log 2>&1 || { tail -5 $(POWER_BUILD)/geometry/$*.log; exit 1; }
