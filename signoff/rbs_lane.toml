include = "signoff/rbs_lane.limits.toml"
design = "designs/rbs_lane.json"

[files]
synth = "build/rbs_lane/synth.v"
odb = "build/rbs_lane/final.odb"
gds = "build/rbs_lane/final.gds"

# The platform's copy of this macro's Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF. The kit's SRAM library gives 0.064 pF and is
# otherwise the same, so the flow and sign-off both read the kit's views.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/rbs_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbs_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rbs_lane.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
# Activity over the workload's back-to-back samples only
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets are shares of the top's paths through the lane pins. Beam ports
# carry the top's 3.4 ns plus 1.35 ns for its port band, and every other
# core_clk port gets half the period, since the lane registers them all. The
# first entry that names a port binds each key.
[[timing.port]]
name = "mbist_start"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 4.25]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.25]
load_ff = 30

[[timing.port]]
name = "out_*"
load_ff = 30

[[timing.port]]
name = "lane_status*"
load_ff = 30

[[timing.port]]
name = "mbist_*"
load_ff = 30

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the four chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The lane's share of the block's 215 mW. Release 1.2's lane drew 40.05 mW,
# 10.22 mW of it in its clock tree, which sized to its loads is budgeted at
# 4.73 mW (power integrity notes, section 3.3). That leaves 34.56 mW, and
# the goal allows 0.44 mW more.
[[goal]]
figure = "power_mw"
max = 35.0
