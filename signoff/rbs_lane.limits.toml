kind = "block"
kit = "ihp-sg13g2"
# planned size, twice the estimate of 18,000 instances, because synthesis settings alone move the count by half
cells = 36000

[limits]
# 2% per rail at 1.25 times peak-workload power is 1.6% at the workload's power,
# shared as 0.5% in the lane and 1.1% at the top because their drops add
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# outline at the specified 53% lane utilization, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 915000
