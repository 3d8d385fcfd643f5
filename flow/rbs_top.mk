# ============================================================================
# rbs_top.mk                     Top flow targets
# ============================================================================

TOP_BUILD   := build/rbs_top
TOP_WORK    := $(abspath $(TOP_BUILD))/orfs
TOP_CONFIG  := $(abspath flow/rbs_top/config.mk)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/rbs_top/base
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_THREADS := 8
TOP_RTL := $(shell python3 -c 'import glob, json; \
  print(" ".join(f for g in json.load(open("design.json"))["files"] for f in sorted(glob.glob(g))))')

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-lane-views top-check top-timing \
        top-grt-placed top-grt-cts top-early top-picture top-route-picture top-ci top-clean top-stamp-force

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# The top is placed against the views that the lane flow writes from its
# routed database. Until they exist, the top writes its own from a copy of
# the lane's newest placed or clock tree database. A run may name other
# views, for example TOP_LANE_VIEWS=build/other_views.
TOP_LANE_RESULTS := build/rbs_lane/orfs/results/ihp-sg13g2/rbs_lane/base
TOP_LANE_SOURCE  ?= $(firstword $(shell ls -t $(TOP_LANE_RESULTS)/4_cts.odb $(TOP_LANE_RESULTS)/3_place.odb 2>/dev/null))
TOP_OWN_VIEWS    := $(TOP_BUILD)/lane_views
TOP_LANE_VIEWS   ?= $(if $(wildcard build/rbs_lane/views/rbs_lane.lef),build/rbs_lane/views,$(TOP_OWN_VIEWS))
TOP_LANE_NAMES    = $(addprefix $(TOP_LANE_VIEWS)/,rbs_lane.lef rbs_lane_slow.lib rbs_lane_typ.lib rbs_lane_fast.lib)

# Prerequisites name the views by absolute path, so that the lane flow's own
# rule for its views never matches them and no top target starts the lane flow.
TOP_LANE_FILES    = $(abspath $(TOP_LANE_NAMES))

# Each corner is written in a session of its own, with the lane's settings
# and libraries.
TOP_LANE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/rbs_lane/config.mk) WORK_HOME=$(abspath $(TOP_OWN_VIEWS))/orfs NUM_CORES=$(TOP_THREADS)

$(abspath $(addprefix $(TOP_OWN_VIEWS)/,rbs_lane.lef rbs_lane_slow.lib rbs_lane_typ.lib rbs_lane_fast.lib)) &: $(TOP_STAMPS)/views.hash
	mkdir -p $(TOP_OWN_VIEWS)
	cp $(TOP_LANE_SOURCE) $(TOP_OWN_VIEWS)/rbs_lane.odb
	$(foreach corner,slow typ fast,$(TOP_LANE_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/lane_views.tcl) \
	  RUN_LOG_NAME_STEM=lane_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(abspath $(TOP_OWN_VIEWS)) \
	  LANE_DATABASE=$(abspath $(TOP_OWN_VIEWS))/rbs_lane.odb &&) true
	sha256sum $(TOP_LANE_SOURCE) > $(TOP_OWN_VIEWS)/source.txt

top-lane-views: $(TOP_LANE_FILES)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hash of the stage's files and of its sections of the
# settings, and stamp.sh rewrites it only when that hash changes.
TOP_SETTINGS = flow/rbs_top/config.mk@

TOP_views_INPUTS     = $(or $(TOP_LANE_SOURCE),$(TOP_LANE_RESULTS)/4_cts.odb) flow/rbs_top/lane_views.tcl \
                       constraints/rbs_lane.sdc
TOP_synth_INPUTS     = $(TOP_RTL) design.json constraints/rbs_top.sdc $(TOP_LANE_VIEWS)/rbs_lane.lef \
                       "$(TOP_SETTINGS)Sources and views" $(TOP_SETTINGS)Synthesis
TOP_floorplan_INPUTS = $(addprefix flow/rbs_top/,scan_replace.tcl floorplan.tcl rows.tcl pdn.tcl pdn_post.tcl parasitics.tcl) \
                       $(addprefix flow/common/,scan.tcl tracks.tcl) flow/rbs_top/fastroute.tcl $(TOP_LANE_NAMES) \
                       $(TOP_SETTINGS)Floorplan "$(TOP_SETTINGS)Power grid" $(TOP_SETTINGS)Scan
TOP_place_INPUTS     = $(addprefix flow/rbs_top/,scan_stitch.tcl pins.tcl pin_order.txt read_registers.tcl place_checks.tcl resize_pre.tcl lane_outputs.tcl) \
                       $(addprefix flow/common/,scan.tcl checks.tcl) \
                       $(TOP_SETTINGS)Scan "$(TOP_SETTINGS)Pins and placement"
TOP_cts_INPUTS       = $(addprefix flow/rbs_top/,cts_pre.tcl cts_post.tcl) constraints/rbs_top.sdc \
                       "$(TOP_SETTINGS)Clock tree"
TOP_grt_INPUTS       = flow/rbs_top/fastroute.tcl flow/rbs_top/fanout.tcl flow/rbs_top/diode_targets.tcl flow/common/diodes.tcl flow/rbs_top/grt_post.tcl flow/rbs_top/grt_gate.tcl flow/rbs_top/rail_spread.tcl flow/rbs_top/lane_outputs.tcl flow/rbs_top/weak_drivers.tcl \
                       $(TOP_SETTINGS)Routing
TOP_route_INPUTS     = $(TOP_SETTINGS)Routing
TOP_eco_INPUTS       = flow/rbs_top/eco.tcl flow/rbs_top/fanout.tcl flow/rbs_top/diode_targets.tcl flow/common/diodes.tcl

$(TOP_STAMPS)/%.hash: top-stamp-force
	+@flow/common/stamp.sh $@ $(TOP_$*_INPUTS)

top-stamp-force:

# These stamps read the lane views, so they are made first.
$(TOP_STAMPS)/synth.hash $(TOP_STAMPS)/floorplan.hash: $(TOP_LANE_FILES)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))

# The lane abstract is read into the database at synthesis and kept from
# there on, so a new abstract reruns synthesis. The Liberty views are read
# afresh by every later stage.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash | $(TOP_LANE_FILES)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The last few violations are repaired on the routed, extracted database
# before the final report, which extracts again, writes the netlist and DEF,
# and streams the GDS.
$(TOP_BUILD)/final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco.hash
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session of its own, as for the lane.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_handoff_INPUTS = flow/rbs_top/views.tcl flow/common/abstract.tcl constraints/rbs_top.sdc

$(TOP_VIEWS)/rbs_top.lef: $(TOP_BUILD)/final.odb $(TOP_STAMPS)/handoff.hash
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,slow typ fast,$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/views.tcl) \
	  RUN_LOG_NAME_STEM=7_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$(abspath $(TOP_VIEWS)) &&) true
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/rbs_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/rbs_top.spef
	cp constraints/rbs_top.sdc $(TOP_VIEWS)/rbs_top.sdc
	ln -sf $(abspath $(TOP_BUILD))/final.gds $(TOP_VIEWS)/rbs_top.gds

top-views: $(TOP_VIEWS)/rbs_top.lef

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

TOP_CHECK_SETTINGS = \
  CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
  CHECK_WIDTH=4480 \
  CHECK_RATIO=2.5 CHECK_RATIO_TOLERANCE=0.05 \
  CHECK_HALO=4 \
  CHECK_MACROS='RM_IHPSG13_2P_256x32_c2_bm_bist:R0:north' \
  CHECK_BLOCKS=rbs_lane CHECK_CHANNEL_MAX=30 \
  CHECK_SOUTH_ORDER='in0_* out0_* in1_* out1_* in2_* out2_* in3_* out3_*' \
  CHECK_PIN_SIDES='in*:south out*:south ahb_*:north core_*:north hclk:north hresetn:north jtag_*:north test_mode:north scan_*:north' \
  CHECK_LAYERS='Metal1 Metal5' \
  CHECK_SCAN_CHAINS=4 CHECK_SCAN_FIRST=16 CHECK_SCAN_BALANCED='16 17 18' CHECK_SCAN_BALANCE=10

top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK_SETTINGS) openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Routability of the placement and of the tree, judged ahead of the flow's
# own global route
top-grt-placed: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/grt_check.tcl) RUN_LOG_NAME_STEM=3_grt_check GRT_STAGE=3_place \
	  > $(TOP_BUILD)/reports/grt_placed.rpt

top-grt-cts: $(TOP_RESULTS)/4_cts.odb
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rbs_top/grt_check.tcl) RUN_LOG_NAME_STEM=4_grt_check GRT_STAGE=4_cts \
	  > $(TOP_BUILD)/reports/grt_cts.rpt

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/rbs_top.toml --early $(TOP_RESULTS)/3_place.odb -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP_BUILD)/early

top-timing: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_DATABASE=3_place.odb REPORT_FLOW_SDC=3_place.sdc REPORT_MODE=func \
	  REPORT_SDC=$(abspath constraints/rbs_top.sdc) > $(TOP_BUILD)/reports/place_timing.rpt

# A palette of 32 colours keeps the picture small enough for the repository.
top-picture: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BUILD)/reports runs
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(abspath $(TOP_BUILD))/reports/place.png \
	  openroad -gui -no_init -exit -threads $(TOP_THREADS) flow/rbs_top/image.tcl
	convert $(TOP_BUILD)/reports/place.png -colors 32 PNG8:runs/rbs_top_place.png

top-route-picture: $(TOP_BUILD)/final.odb
	mkdir -p $(TOP_BUILD)/reports runs
	$(PYTHON_EXE) flow/rbs_top/route_image.py $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/route.png
	convert $(TOP_BUILD)/reports/route.png -colors 32 PNG8:runs/rbs_top_route.png

top-ci: top-place top-check top-early

top-clean:
	rm -rf $(TOP_WORK) $(TOP_STAMPS) $(TOP_OWN_VIEWS) $(TOP_BUILD)/early
