kind = "block"
kit = "ihp-sg13g2"

# About 38,000 instances are planned: trial synthesis at 16 blocks per link, the smallest
# setting, gave 38,052 against the first estimate of 31,000. This is a ceiling of twice that.
cells = 76000

[limits]
# 2% per rail at 1.25 times the peak-load power. Static drop scales with current,
# so the same limit at the workload's own power is 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

# Functional and at-speed MBIST clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Link inputs against core_clk
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# Output beats against core_clk
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.2]

# AHB-Lite against fab_clk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Metal1 to TopMetal1 are the block's; TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Sustained throughput at peak load: 33 beats per 42-cycle event with 32-byte fragments
[[goal]]
figure = "bench_workload_beats_per_kcycle"
min = 784

[[goal]]
figure = "bench_workload_dropped"
max = 0

# Fixed latency from the last header byte to the header beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline fixed at RTL freeze: a 3:1 die of 3948.96 x 1326.78 um for 52% utilization
[[goal]]
figure = "die_area_um2"
min = 5237000
max = 5242000
