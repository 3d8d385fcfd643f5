# ============================================================================
# rbs_lane.mk                   Lane flow targets
# ============================================================================

LANE_BUILD   := build/rbs_lane
LANE_WORK    := $(abspath $(LANE_BUILD))/orfs
LANE_CONFIG  := $(abspath flow/rbs_lane/config.mk)
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/rbs_lane/base
LANE_STAMPS  := $(LANE_BUILD)/stamps
LANE_VIEWS   := $(LANE_BUILD)/views
LANE_THREADS := 8
LANE_RTL := $(shell python3 -c 'import glob, json; \
  print(" ".join(f for g in json.load(open("designs/rbs_lane.json"))["files"] for f in sorted(glob.glob(g))))')

LANE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views \
        lane-clock lane-check lane-timing lane-route-timing lane-picture lane-route-picture lane-early lane-ci \
        lane-signoff lane-clean lane-stamp-force

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout over a kept build/ reruns nothing. Each stage has a
# stamp holding the hash of its files and of its sections of the settings;
# stamp.sh rewrites the stamp only when that hash changes. Stages also
# depend on the database of the stage before them.
LANE_SETTINGS = flow/rbs_lane/config.mk@

LANE_synth_INPUTS     = $(LANE_RTL) designs/rbs_lane.json constraints/rbs_lane.sdc \
                        "$(LANE_SETTINGS)Sources and views" $(LANE_SETTINGS)Synthesis
LANE_floorplan_INPUTS = $(addprefix flow/rbs_lane/,scan_replace.tcl macros.tcl rows.tcl pdn.tcl supply_pins.tcl) \
                        $(addprefix flow/common/,scan.tcl tracks.tcl fastroute.tcl) \
                        $(LANE_SETTINGS)Floorplan "$(LANE_SETTINGS)Power grid" $(LANE_SETTINGS)Scan
LANE_place_INPUTS     = $(addprefix flow/rbs_lane/,scan_stitch.tcl pins.tcl place_checks.tcl) \
                        $(addprefix flow/common/,scan.tcl checks.tcl) \
                        $(LANE_SETTINGS)Scan $(LANE_SETTINGS)Placement
LANE_cts_INPUTS       = $(addprefix flow/rbs_lane/,cts_pre.tcl cts_post.tcl clock_report.tcl) \
                        constraints/rbs_lane.sdc "$(LANE_SETTINGS)Clock tree"
LANE_grt_INPUTS       = flow/common/fastroute.tcl flow/common/diodes.tcl flow/rbs_lane/antenna_diodes.tcl flow/rbs_lane/grt_post.tcl \
                        $(LANE_SETTINGS)Routing
LANE_route_INPUTS     = $(LANE_SETTINGS)Routing
LANE_views_INPUTS     = flow/rbs_lane/views.tcl flow/common/abstract.tcl constraints/rbs_lane.sdc

$(LANE_STAMPS)/%.hash: lane-stamp-force
	+@flow/common/stamp.sh $@ $(LANE_$*_INPUTS)

lane-stamp-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.hash
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf $(LANE_RESULTS)/1_2_yosys.v $(LANE_BUILD)/synth.v

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/floorplan.hash
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place.hash
	$(LANE_ORFS) do-place
	ln -sf $(LANE_RESULTS)/3_place.odb $(LANE_BUILD)/placed.odb

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts.hash
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/grt.hash
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(LANE_STAMPS)/route.hash
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report extracts, writes the netlist and DEF, and streams the GDS.
$(LANE_BUILD)/final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish do-gds
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The
# three sessions run side by side, and a failure in any fails the step.
LANE_CORNERS = slow typ fast

$(LANE_VIEWS)/rbs_lane.lef: $(LANE_BUILD)/final.odb $(LANE_STAMPS)/views.hash
	mkdir -p $(LANE_VIEWS)
	pids=""; for corner in $(LANE_CORNERS); do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_lane/views.tcl) \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(LANE_VIEWS)) & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || rm -f $@; exit $$status
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/rbs_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/rbs_lane.spef
	cp constraints/rbs_lane.sdc $(LANE_VIEWS)/rbs_lane.sdc
	ln -sf $(abspath $(LANE_BUILD))/final.gds $(LANE_VIEWS)/rbs_lane.gds

lane-views: $(LANE_VIEWS)/rbs_lane.lef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

LANE_CHECK_SETTINGS = \
  CHECK_WIDTH=1070 \
  CHECK_RATIO=1.2 CHECK_RATIO_TOLERANCE=0.1 \
  CHECK_UTILIZATION=53 CHECK_UTILIZATION_TOLERANCE=1.0 \
  CHECK_MACROS='RM_IHPSG13_1P_256x64_c2_bm_bist:MX:south RM_IHPSG13_1P_256x32_c2_bm_bist:R0:north' \
  CHECK_HALO=10 \
  CHECK_PIN_SIDES='in_*:south *:north' \
  CHECK_LAYERS='Metal1 Metal5' \
  CHECK_SUPPLY_STRAPS='VDD:25 VSS:75' CHECK_SUPPLY_PITCH=100 CHECK_SUPPLY_LAYER=TopMetal1 \
  CHECK_SUPPLY_GRID_LAYERS='Metal1 Metal5 TopMetal1' \
  CHECK_SCAN_CHAINS=4 CHECK_SCAN_BALANCE=10

lane-check: $(LANE_RESULTS)/3_place.odb
	CHECK_ODB=$(LANE_RESULTS)/3_place.odb $(LANE_CHECK_SETTINGS) openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Clock arrivals on the routed database, one corner a session
lane-clock: $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_BUILD)/reports
	$(foreach corner,slow fast,$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_lane/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=7_clock_$(corner) CORNERS=$(corner) \
	  CLOCK_DATABASE=$(LANE_RESULTS)/6_final.odb CLOCK_SPEF=$(LANE_RESULTS)/6_final.spef \
	  > $(LANE_BUILD)/reports/clock_$(corner).rpt &&) true

lane-timing: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_BUILD)/reports
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_DATABASE=3_place.odb REPORT_FLOW_SDC=3_place.sdc REPORT_MODE=func \
	  REPORT_SDC=$(abspath constraints/rbs_lane.sdc) > $(LANE_BUILD)/reports/place_timing.rpt

lane-route-timing: $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_BUILD)/reports
	$(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=6_timing \
	  REPORT_DATABASE=6_final.odb REPORT_SPEF=$(LANE_RESULTS)/6_final.spef REPORT_MODE=func \
	  REPORT_SDC=$(abspath constraints/rbs_lane.sdc) > $(LANE_BUILD)/reports/route_timing.rpt

# A palette of 32 colours keeps the pictures small enough for the repository.
lane-picture: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_BUILD)/reports runs
	PICTURE_DATABASE=$(LANE_RESULTS)/3_place.odb PICTURE_FILE=$(abspath $(LANE_BUILD))/reports/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl
	convert $(LANE_BUILD)/reports/place.png -colors 32 PNG8:runs/rbs_lane_place.png

lane-route-picture: $(LANE_BUILD)/final.odb
	mkdir -p $(LANE_BUILD)/reports runs
	PICTURE_DATABASE=$(abspath $(LANE_BUILD))/final.odb PICTURE_FILE=$(abspath $(LANE_BUILD))/reports/route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl
	convert $(LANE_BUILD)/reports/route.png -colors 32 PNG8:runs/rbs_lane_route.png

lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/rbs_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(LANE_BUILD)/early

lane-ci: lane-place lane-check lane-early

lane-signoff: $(LANE_BUILD)/final.odb
	signoff run signoff/rbs_lane.toml --out $(LANE_BUILD)/signoff

lane-clean:
	rm -rf $(LANE_WORK) $(LANE_STAMPS) $(LANE_VIEWS) $(LANE_BUILD)/early $(LANE_BUILD)/final.*
