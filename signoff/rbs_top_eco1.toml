include = "signoff/rbs_top.limits.toml"
name = "rbs_top-eco1"
design = "eco/rbs_top_eco1.json"

# The top takes several times a block's tool times in extraction and DRC.
patience = 3

# Views and sign-off run of the hardened lane, and the release build that
# the ECO starts from
[vars]
lane_views = "build/rbs_lane/views"
lane_report = "build/signoff/rbs_lane/report.json"
start_build = "build/rbs_top"
eco_build = "build/eco1"

[files]
synth = "$eco_build/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rbs_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rbs_sram_models.sv"]

# The hardened lane, with the views that the lane flow writes
[[macro]]
name = "rbs_lane"
lef = "$lane_views/rbs_lane.lef"
gds = "$lane_views/rbs_lane.gds"
lib = { slow = "$lane_views/rbs_lane_slow.lib", fast = "$lane_views/rbs_lane_fast.lib", typical = "$lane_views/rbs_lane_typ.lib" }
report = "$lane_report"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/rbs_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/rbs_sram_models.sv"]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every beat as a single transfer, handles NONSEQ and SEQ alike and checks no protection (interface, section 3.1)"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The kit's main rules only, as a release run of over 10,000 cells takes
# them. The two extra decks had not finished on the top after 130 minutes.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rbs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbs_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rbs_top.sdc"]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail enters at five taps: three on the north edge, at one sixth, one
# half and five sixths of the width, and one on each of the east and west
# edges 150 um below the north corners. Points lie on the tap stubs that
# flow/rbs_top/pdn_post.tcl draws to the die edge, for a die 1,805 um tall
# on a lane of 854.28 um, and move with the lane's height.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 765.0, 1804.0], ["TopMetal1", 2265.0, 1804.0], ["TopMetal1", 3765.0, 1804.0],
               ["TopMetal2", 1.0, 1667.5], ["TopMetal2", 4479.0, 1667.5]]
sources.VSS = [["TopMetal1", 715.0, 1804.0], ["TopMetal1", 2215.0, 1804.0], ["TopMetal1", 3715.0, 1804.0],
               ["TopMetal2", 1.0, 1642.5], ["TopMetal2", 4479.0, 1642.5]]

# Activity from the first output frame to the last input sample
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's three core chains and its fabric chain are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the raw core reset reaches only reset synchronizers, which assert at once and release on core_clk and hclk"

[[crossing]]
scheme = "other"
from = ["hresetn", "jtag_trst_n"]
modes = ["func", "mbist"]
reason = "the bus and test resets are released by their systems on a rising edge of hclk and jtag_tck (interface, section 5.1), so they clear their own domains directly; hresetn also enters the fabric side's crossing reset synchronizer, with core_rst_n, and the fabric reset synchronizer, all on hclk"

[[crossing]]
scheme = "reset"
from = ["u_resets.fabric_released"]
modes = ["func", "mbist"]
reason = "the fabric reset, registered on hclk, reaches only the core side's crossing reset synchronizer, which asserts at once and releases on core_clk"

[[crossing]]
scheme = "other"
from = ["hresetn", "jtag_trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the bus and test resets directly; core_rst_n is held high in shift by case analysis, as the tester holds it through load and unload"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_toggle", "u_crossing.acknowledge_toggle", "u_report.send_toggle",
        "u_report.receive_toggle", "u_bist.mode", "u_bist.done", "u_bist.fail",
        "u_tap.bist_active", "u_tap.bist_start_toggle", "u_resets.u_core.release2"]
reason = "request and acknowledge toggles, the page report toggles, the BIST levels and status, and the core reset state (the core reset synchronizer's last stage) each pass an rbs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_write", "u_crossing.request_address", "u_crossing.request_write_data",
        "u_crossing.response_error", "u_crossing.response_read_data",
        "u_report.report_committed_page", "u_report.report_committed_valid",
        "u_report.report_active_page", "u_report.report_active_valid"]
reason = "held fields of the configuration handshake and the page report, read only after their toggle has crossed"

[[crossing]]
scheme = "other"
from = ["u_map.u_memory.u_macro"]
to = ["u_map.u_march.read_data"]
reason = "the macro model times port A read data from A_CLK on hclk, but in BIST it is launched by A_BIST_CLK on core_clk, so the BIST engine reads it in its own domain"

# ----------------------------------------------------------------------------
# Start and goals
# ----------------------------------------------------------------------------

# The ECO may add cells beside the released ones, but no released cell may
# move and the clock tree keeps every sink and buffer. Logic is not kept,
# because the changed registers' next state is the change itself.
[frozen]
start = "$start_build/final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "the new flops join the core_clk tree as sinks, and the swept gates were the released next-state logic of the changed registers, left without a load"
except = [
  # New flops, added as sinks of existing core_clk leaves
  "g_beam[0].u_beam.out_saturated$_DFF_PN0_",
  "g_beam[1].u_beam.out_saturated$_DFF_PN0_",
  "g_beam[2].u_beam.out_saturated$_DFF_PN0_",
  "g_beam[3].u_beam.out_saturated$_DFF_PN0_",
  "u_config.satstat[0]$_DFFE_PN0P_",
  "u_config.satstat[1]$_DFFE_PN0P_",
  "u_config.satstat[2]$_DFFE_PN0P_",
  "u_config.satstat[3]$_DFFE_PN0P_",
  # Swept gates and buffers of the replaced next-state cones
  "_33973_",  # sg13g2_o21ai_1
  "_31996_",  # sg13g2_o21ai_1
  "_32002_",  # sg13g2_nand3_1
  "wire12801",  # sg13g2_buf_8
  "place9303",  # sg13g2_buf_2
  "place9304",  # sg13g2_buf_2
  "place9305",  # sg13g2_buf_4
  "place9306",  # sg13g2_buf_4
  "_33972_",  # sg13g2_nand2_1
  "_33968_",  # sg13g2_nand3_1
  "_33971_",  # sg13g2_nor3_1
  "_31995_",  # sg13g2_nand3_1
  "_31999_",  # sg13g2_nand2_1
  "_32001_",  # sg13g2_o21ai_1
  "_31998_",  # sg13g2_nand2_1
  "place9379",  # sg13g2_buf_1
  "wire12787",  # sg13g2_buf_8
  "wire12789",  # sg13g2_buf_8
  "wire12790",  # sg13g2_buf_8
  "_31235_",  # sg13g2_o21ai_1
  "_33970_",  # sg13g2_a22oi_1
  "_32477_",  # sg13g2_o21ai_1
  "wire12788",  # sg13g2_buf_8
  "_31255_",  # sg13g2_o21ai_1
  "_31245_",  # sg13g2_o21ai_1
  "_31234_",  # sg13g2_a21o_1
  "place9432",  # sg13g2_buf_2
  "_33969_",  # sg13g2_inv_1
  "_32476_",  # sg13g2_a21oi_1
  "_31265_",  # sg13g2_o21ai_1
  "_31254_",  # sg13g2_a21o_1
  "place9430",  # sg13g2_buf_2
  "_31244_",  # sg13g2_a21o_1
  "place9431",  # sg13g2_buf_2
  "_31233_",  # sg13g2_a22oi_1
  "place9572",  # sg13g2_buf_2
  "_31231_",  # sg13g2_a22oi_1
  "_31264_",  # sg13g2_a21o_1
  "place9429",  # sg13g2_buf_2
  "_31253_",  # sg13g2_a22oi_1
  "_31252_",  # sg13g2_a22oi_1
  "_31251_",  # sg13g2_a22oi_1
  "place9571",  # sg13g2_buf_2
  "_31242_",  # sg13g2_a22oi_1
  "_31241_",  # sg13g2_a22oi_1
  "place10624",  # sg13g2_buf_2
  "_31232_",  # sg13g2_a22oi_1
  "_31230_",  # sg13g2_nand2_1
  "_31263_",  # sg13g2_a22oi_1
  "_31262_",  # sg13g2_a22oi_1
  "_31261_",  # sg13g2_a22oi_1
  "place10638",  # sg13g2_buf_2
  "place10974",  # sg13g2_buf_4
  "lane_out_5811924",  # sg13g2_buf_4
  "place10831",  # sg13g2_buf_2
  "_31250_",  # sg13g2_nand2_1
  "_31243_",  # sg13g2_a22oi_1
  "place10627",  # sg13g2_buf_2
  "_31240_",  # sg13g2_nand2_1
  "lane_out_10611972",  # sg13g2_buf_4
  "place10960",  # sg13g2_buf_2
  "_31228_",  # sg13g2_a22oi_1
  "_31229_",  # sg13g2_a22oi_1
  "lane_out_5311919",  # sg13g2_buf_4
  "place10985",  # sg13g2_buf_4
  "place10842",  # sg13g2_buf_2
  "place10649",  # sg13g2_buf_2
  "_31260_",  # sg13g2_nand2_1
  "lane_out_9211958",  # sg13g2_buf_4
  "lane_out_911875",  # sg13g2_buf_4
  "_31248_",  # sg13g2_a22oi_1
  "_31249_",  # sg13g2_a22oi_1
  "place10963",  # sg13g2_buf_2
  "lane_out_10311969",  # sg13g2_buf_4
  "_31238_",  # sg13g2_a22oi_1
  "_31239_",  # sg13g2_a22oi_1
  "lane_out_111867",  # sg13g2_buf_4
  "lane_out_8111947",  # sg13g2_buf_4
  "_31258_",  # sg13g2_a22oi_1
  "_31259_",  # sg13g2_a22oi_1
]

# The copied cones are the patch's cost: cells_added may reach twice the
# 1,048 cells of the patched netlist's cones of the listed registers, for
# the buffers that isolate them from released nets and that repair adds.
[[goal]]
figure = "cells_added"
max = 2096

# No released cell moves, since they are locked while the new cells are
# legalized.
[[goal]]
figure = "cells_moved"
max = 0

# Setup and hold are met in every mode and corner, on core_clk, fabric_clk
# and test_clk alike, as in the release.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_mbist_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "setup_slack_mbist_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_mbist_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_mbist_typ_1p20V_25C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min = 0.0

# The top's share of the static drop, 1.1% per rail at the workload's power.
# Current density, under 70% of the LEF limits, is not a sign-off figure and
# is measured by make current-density on this run.
[[goal]]
figure = "ir_drop_pct"
max = 1.1
