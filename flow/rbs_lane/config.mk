# ============================================================================
# config.mk                     Lane flow settings
# ============================================================================

LANE_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rbs_lane
export DESIGN_NICKNAME = rbs_lane
export PLATFORM        = ihp-sg13g2

# Settings from $(shell) are expanded once, because make expands every
# exported variable again for each $(shell) that the flow runs.
ifndef LANE_RTL
LANE_RTL := $(shell cd $(PROJECT_ROOT) && python3 -c 'import glob, json; \
  print(" ".join(f for g in json.load(open("designs/rbs_lane.json"))["files"] for f in sorted(glob.glob(g))))')
endif
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(LANE_RTL))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/rbs_lane.sdc
export LANE_SDC      = $(SDC_FILE)

# Both macros take their views from the kit's SRAM library. The platform's
# copy of the 256x64 Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF,
# which stops repair_design (RSZ-0169).
export COEF_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export SINE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS      = $(COEF_SRAM) $(SINE_SRAM)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, which is the one that binds.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's area script maps against the clock period (map, then sizing from
# stime), so it is the delay-driven choice on this kit.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height is set from the placed cell area. 226 rows of 3.78 um (854.28 um)
# put the placed cells and both macros at 53% of the core.
export LANE_WIDTH  = 1070
export LANE_ROWS   = 226
export LANE_HEIGHT := $(shell awk "BEGIN { print $(LANE_ROWS) * 3.78 }")
export DIE_AREA    = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA   = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)

export MACRO_HALO          = 10
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export TAPCELL_TCL         = $(LANE_FLOW)/rows.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_FLOW)/fastroute.tcl

# Signals route on Metal2 to Metal5 and reach cell pins on Metal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# A 4 um strap carries 42 mA at 70% of TopMetal1's 15 mA/um, more than the
# lane's whole 32 mA per rail at 1.25 times peak power, and takes a 2 x 2
# TopVia2 array where the top's TopMetal2 crosses it.
export PDN_TCL          = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL     = $(LANE_FLOW)/supply_pins.tcl
export SUPPLY_PIN_LAYER = TopMetal1
export STRAP_PITCH      = 100
export STRAP_WIDTH      = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS                   = 4
export POST_FLOORPLAN_TCL            = $(LANE_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SOUTH_PINS             = in_*
export PRE_IO_PLACEMENT_TCL   = $(LANE_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL  = $(LANE_FLOW)/place_checks.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too. The macros' clock pins are
# taken off the tree while it is built and hung on it by hand afterwards.
# The builder's default is sg13g2_buf_16 throughout, which drives a 60 um
# cluster of 8 registers at a quarter of its rated load. A buf_4 drives the
# same cluster in about 60 ps at the typical corner for a quarter of the
# internal energy, and 200 um between trunk buffers keeps the trunk's edges
# near 100 ps while halving its depth.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                                -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL            = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(LANE_FLOW)/cts_post.tcl
export CLOCK_REPORT_TCL       = $(LANE_FLOW)/clock_report.tcl
export MACRO_CLOCK_TARGET     = 0.30
export MACRO_CLOCK_WINDOW     = 0.0 0.6
# The clock pin drives one buffer beside it (cts_post.tcl), of the tree's
# own root size.
export LANE_CLOCK_PIN_BUFFER  = sg13g2_buf_8

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL once
# the constraints have been read again. The hold margin covers the step from
# the flow's estimate to sign-off's fast corner with minimum RC, which took
# 60 ps from a macro's A_DIN.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The SRAMs' outputs span up to 784 um, so some reach their read registers
# over 250 to 300 um of wire. Sign-off scales capacitance by 1.12 at its
# slow corner and reads diodes as load, and at a margin of 20% one such net
# still came to 66 fF, so repair works to 70% of the 64 fF limit of A_DOUT.
export CAP_MARGIN = 30

export PRE_GLOBAL_ROUTE_TCL  = $(LANE_FLOW)/antenna_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/grt_post.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Plain fill only, because the decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
