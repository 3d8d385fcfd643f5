# ============================================================================
# config.mk                      Top flow settings
# ============================================================================

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common
export TOP_FLOW

export DESIGN_NAME     = rbs_top
export DESIGN_NICKNAME = rbs_top
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

TOP_RTL := $(shell cd $(PROJECT_ROOT) && python3 -c 'import glob, json; \
  print(" ".join(f for g in json.load(open("design.json"))["files"] for f in sorted(glob.glob(g))))')
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/rbs_top.sdc
export TOP_SDC       = $(SDC_FILE)

SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS  = $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_view   = $(firstword $(foreach dir,$(SRAM_VIEWS),$(wildcard $(dir)/$(2)/$(1)$(3))))

# The lane is a hard macro. Its abstract and timing views come from the lane
# flow, one Liberty file per corner, and a run may name other views.
LANE_VIEWS    ?= $(PROJECT_ROOT)/build/rbs_lane/views
LANE_LEF      ?= $(LANE_VIEWS)/rbs_lane.lef
LANE_SLOW_LIB ?= $(wildcard $(LANE_VIEWS)/rbs_lane_slow.lib)
LANE_FAST_LIB ?= $(wildcard $(LANE_VIEWS)/rbs_lane_fast.lib)
LANE_TYP_LIB  ?= $(wildcard $(LANE_VIEWS)/rbs_lane_typ.lib)
LANE_HEIGHT   := $(shell awk '/^ *SIZE/ { print $$4; exit }' $(LANE_LEF) 2>/dev/null)

export ADDITIONAL_LEFS      := $(foreach m,$(SRAM_MACROS),$(call sram_view,$(m),lef,.lef)) $(LANE_LEF)
export ADDITIONAL_GDS       := $(foreach m,$(SRAM_MACROS),$(call sram_view,$(m),gds,.gds)) $(LANE_VIEWS)/rbs_lane.gds
export ADDITIONAL_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(call sram_view,$(m),lib,_slow_1p08V_125C.lib)) $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS := $(foreach m,$(SRAM_MACROS),$(call sram_view,$(m),lib,_fast_1p32V_m55C.lib)) $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS  := $(foreach m,$(SRAM_MACROS),$(call sram_view,$(m),lib,_typ_1p20V_25C.lib)) $(LANE_TYP_LIB)

# Synthesis reads the lane RTL for its ports alone, but the reader still
# resolves the lane's own SRAM macros, so their views are given to it.
LANE_SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LIB_FILES = $(SLOW_LIB_FILES) $(foreach m,$(LANE_SRAM_MACROS),$(call sram_view,$(m),lib,_slow_1p08V_125C.lib))
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_BLACKBOXES       = rbs_lane
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width: ring 30 um a side, 10 um of margin a side and four lane pitches of
# 1,100 um, each a lane and its 30 um channel. Height: ring, port band
# (40 um), lane, crossbar corridor (140 um), bank pair (two banks of
# 219.77 um back to back, 10 um apart) and north strip (260 um).
export TOP_RING         = 30
export TOP_PORT_BAND    = 40
export TOP_CORRIDOR     = 140
export TOP_BANK_GAP     = 10
export TOP_BANK_PAIR    = 450
export TOP_NORTH_STRIP  = 260
export TOP_WIDTH        = 4480
export TOP_HEIGHT      := $(shell awk 'BEGIN { h = 2 * $(TOP_RING) + $(TOP_PORT_BAND) + $(LANE_HEIGHT) + $(TOP_CORRIDOR) \
  + $(TOP_BANK_PAIR) + $(TOP_NORTH_STRIP); print (h == int(h)) ? h : int(h) + 1 }')
export DIE_AREA        := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA       := $(TOP_RING) $(TOP_RING) $(shell echo $$(($(TOP_WIDTH) - $(TOP_RING)))) $(shell awk 'BEGIN { print $(TOP_HEIGHT) - $(TOP_RING) }')

export MACRO_HALO          = 4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/rows.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl

# Wire RC for every estimate, fitted to sign-off's extraction of this die
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl
export FASTROUTE_TCL       = $(TOP_FLOW)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL            = $(TOP_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Pins and placement
# ----------------------------------------------------------------------------

export PIN_ORDER              = $(TOP_FLOW)/pin_order.txt
export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/read_registers.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_checks.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW)/resize_pre.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal4

# The top's cells fill an eighth of the free area. Spread evenly, a beam's
# gain multiplier would stretch over millimetres, so cells are packed to a
# local density of their own.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1

# The first whole sign-off run of the routed top found 101 pins over their
# slew limit and 36 drivers over their load limit, which the flow's own
# estimates had passed: sign-off scales capacitance by 1.12 at the slow
# corner and counts the diodes across the lane edges as load. Repair works
# to 70% of each limit.
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 30

# Routability inflation made the placer diverge in the bank pin regions
# (GPL-0307), and global routing of the top shows little congestion.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS    = 1

# improve_placement moves cells out of the bank pin regions, which the
# placement check then rejects (DPL-0008), so legalization stands alone.
export ENABLE_DPO = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too. The SRAM clock pins are
# taken off the tree while it is built, and each is hung on it by hand
# between 0 and 0.6 ns ahead of its read registers.
# The tree is built without its non-default rules, because global routing
# dropped them one net at a time and restarted its rounds after each.
# Buffers are sized as in the lane's tree (flow/rbs_lane/config.mk).
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
                                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
                                  -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL              = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL             = $(TOP_FLOW)/cts_post.tcl
# A clock gate whose tree lies farther than the tree's buffer distance
# drives it through this buffer (cts_post.tcl).
export TOP_GATE_BUFFER          = sg13g2_buf_8
export TOP_GATE_BUFFER_DISTANCE = 100
export MACRO_CLOCK_TARGET       = 0.30
export TOP_MACRO_CLOCK_BUFFER   = sg13g2_buf_8
export MACRO_CLOCK_WINDOW       = 0.0 0.6

# Sinks slower than this at the slow corner get a buffer of their own, so
# that every clock pin stays within 150 ps at the typical corner.
export CLOCK_SINK_SLEW          = 0.15
export TOP_SINK_BUFFER          = sg13g2_buf_4
# A net over the fanout limit is split with a buffer per group of 8, which
# may then drive a trunk branch.
export TOP_SPLIT_BUFFER         = sg13g2_buf_8

# A register this far (um, Manhattan) from its clock driver gets a buffer by
# its group too, since the estimate undercounts such long leaves.
export CLOCK_SINK_REACH         = 300

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL once
# the constraints have been read again. The hold margin covers the step from
# the flow's estimate to sign-off's fast corner with minimum RC.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Plain fill only, because the decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
