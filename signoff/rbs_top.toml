include = "signoff/rbs_top.limits.toml"
design = "design.json"

# The top takes several times a block's tool times in extraction and DRC.
patience = 3

# Views of the hardened lane. Before the lane flow has written them from its
# routed database, -D lane_views=build/rbs_top/lane_views names the top's own
# views of the placed lane.
[vars]
lane_views = "build/rbs_lane/views"
top_build = "build/rbs_top"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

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
# Goals
# ----------------------------------------------------------------------------

# Peak-workload power of the block with its four lanes. Release 1.2 drew
# 245.0 mW, 57.8 mW of it in clock trees built of sg13g2_buf_16 throughout.
# Sizing the trees to their loads is budgeted to cut 29.7 mW, and halving
# the trunk's depth cuts more (power integrity notes, section 3.3).
[[goal]]
figure = "power_mw"
max = 215.0
