kind = "block"
kit = "ihp-sg13g2"
# planned size, twice the estimate of 14,000 instances, because synthesis settings alone move the count by half
cells = 28000

[limits]
# 2% per rail at 1.25 times peak-workload power is 1.6% at the workload's power,
# shared as 0.5% in the lane and 1.1% at the top because their drops add
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "test_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "in*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# outline of four lanes in a row at 30 um channels and about 2.5:1, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8100000
