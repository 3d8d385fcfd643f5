# ============================================================================
# handoff.mk                     Hand-off views of both levels
# ============================================================================

HANDOFF         := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift mbist

.PHONY: handoff

# Files of one level, as the check expects them
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .gds .lef .v .sdc _pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each level is extracted once from its routed database and written at every
# corner. The flat SDC of each mode is then written from the committed one,
# with the level's sign-off corners and their SPEF loaded.
# $(1) level, $(2) flow command, $(3) database, $(4) committed SDC
define handoff_level
	$(2) run RUN_SCRIPT=$(abspath flow/common/handoff_spef.tcl) RUN_LOG_NAME_STEM=8_handoff_spef \
	  HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(abspath $(3)) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1))
	$(foreach mode,$(HANDOFF_MODES),$(2) run RUN_SCRIPT=$(abspath flow/common/handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=8_handoff_sdc_$(mode) HANDOFF_MODE=$(mode) HANDOFF_SDC=$(abspath $(4)) \
	  HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(abspath $(3)) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) &&) true
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and
# pin order of each level, from its routed database
handoff: lane-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rbs_lane $(HANDOFF)/rbs_top

	cp -L $(LANE_BUILD)/final.odb $(HANDOFF)/rbs_lane/rbs_lane.odb
	cp -L $(LANE_VIEWS)/rbs_lane.gds $(LANE_VIEWS)/rbs_lane.lef $(LANE_VIEWS)/rbs_lane_*.lib \
	  $(LANE_VIEWS)/rbs_lane.v $(LANE_VIEWS)/rbs_lane.sdc $(HANDOFF)/rbs_lane/
	$(call handoff_level,rbs_lane,$(LANE_ORFS),$(LANE_BUILD)/final.odb,constraints/rbs_lane.sdc)
	PIN_ORDER_ODB=$(LANE_BUILD)/final.odb PIN_ORDER_FILE=$(HANDOFF)/rbs_lane/rbs_lane_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/pin_order.tcl

	cp -L $(TOP_BUILD)/final.odb $(HANDOFF)/rbs_top/rbs_top.odb
	cp -L $(TOP_VIEWS)/rbs_top.gds $(TOP_VIEWS)/rbs_top.lef $(TOP_VIEWS)/rbs_top_*.lib \
	  $(TOP_VIEWS)/rbs_top.v $(TOP_VIEWS)/rbs_top.sdc $(HANDOFF)/rbs_top/
	$(call handoff_level,rbs_top,$(TOP_ORFS),$(TOP_BUILD)/final.odb,constraints/rbs_top.sdc)
	PIN_ORDER_ODB=$(TOP_BUILD)/final.odb PIN_ORDER_FILE=$(HANDOFF)/rbs_top/rbs_top_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/pin_order.tcl

	flow/common/handoff_check.sh $(call handoff_files,rbs_lane) $(call handoff_files,rbs_top)
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
