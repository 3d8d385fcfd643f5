# ============================================================================
# handoff.mk                     Hand-off views of both levels
# ============================================================================

HANDOFF := build/handoff

.PHONY: handoff

# GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of each
# level, from its routed database
handoff: lane-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rbs_lane $(HANDOFF)/rbs_top
	cp -L $(LANE_VIEWS)/rbs_lane.gds $(LANE_VIEWS)/rbs_lane.lef $(LANE_VIEWS)/rbs_lane_*.lib \
	  $(LANE_VIEWS)/rbs_lane.v $(LANE_VIEWS)/rbs_lane.spef $(LANE_VIEWS)/rbs_lane.sdc $(HANDOFF)/rbs_lane/
	cp -L $(TOP_VIEWS)/rbs_top.gds $(TOP_VIEWS)/rbs_top.lef $(TOP_VIEWS)/rbs_top_*.lib \
	  $(TOP_VIEWS)/rbs_top.v $(TOP_VIEWS)/rbs_top.spef $(TOP_VIEWS)/rbs_top.sdc $(HANDOFF)/rbs_top/
	PIN_ORDER_ODB=$(LANE_BUILD)/final.odb PIN_ORDER_FILE=$(HANDOFF)/rbs_lane/rbs_lane_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/pin_order.tcl
	PIN_ORDER_ODB=$(TOP_BUILD)/final.odb PIN_ORDER_FILE=$(HANDOFF)/rbs_top/rbs_top_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/pin_order.tcl
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
