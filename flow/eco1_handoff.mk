# ============================================================================
# eco1_handoff.mk                Hand-off views of the ECO 1 top
# ============================================================================

ECO1_VIEWS   := build/eco1/views
ECO1_HANDOFF := build/handoff_eco1

.PHONY: eco1-views eco1-handoff

# The top's own view script, on the ECO's final database, one corner a session
$(ECO1_VIEWS)/rbs_top.lef: build/eco1/final.odb
	mkdir -p $(ECO1_VIEWS)
	$(foreach corner,slow typ fast,$(ECO1_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/views.tcl) \
	  RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(abspath $(ECO1_VIEWS)) &&) true
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_VIEWS)/rbs_top.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_VIEWS)/rbs_top.spef
	cp constraints/rbs_top.sdc $(ECO1_VIEWS)/rbs_top.sdc
	ln -sf $(abspath build/eco1/final.gds) $(ECO1_VIEWS)/rbs_top.gds

eco1-views: $(ECO1_VIEWS)/rbs_top.lef

# The lane's views stay release 1.1's, in build/handoff.
eco1-handoff: HANDOFF := $(ECO1_HANDOFF)
eco1-handoff: eco1-views
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/rbs_top
	cp -L build/eco1/final.odb $(ECO1_HANDOFF)/rbs_top/rbs_top.odb
	cp -L $(ECO1_VIEWS)/rbs_top.gds $(ECO1_VIEWS)/rbs_top.lef $(ECO1_VIEWS)/rbs_top_*.lib \
	  $(ECO1_VIEWS)/rbs_top.v $(ECO1_VIEWS)/rbs_top.sdc $(ECO1_HANDOFF)/rbs_top/
	$(call handoff_level,rbs_top,$(ECO1_ORFS),build/eco1/final.odb,constraints/rbs_top.sdc)
	PIN_ORDER_ODB=build/eco1/final.odb PIN_ORDER_FILE=$(ECO1_HANDOFF)/rbs_top/rbs_top_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/pin_order.tcl
	flow/common/handoff_check.sh $(call handoff_files,rbs_top)
	cd $(ECO1_HANDOFF) && sha256sum */* > SHA256SUMS
