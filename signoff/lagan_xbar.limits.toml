# Lagan-XBAR top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 17,000 cells of the top's own logic
cells = 34000

# Static IR drop: 2% at 1.25 times full-load power is 1.6% at the
# workload's power, of which the top takes 1.0% and the quad 0.6%
[limits]
ir_drop_pct = 1.0

# The top uses up to TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Crossings are bounded by one core clock period
[timing]
max_delay_ns = 8.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# TAP clock
[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Link ports, with the link layer adjacent
[[timing.port]]
name = "rx_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "tx_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# TAP, half the TCK period
[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan data, half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained permutation of maximum-size packets at x4 on all 16 ports
[[goal]]
figure = "bench_workload_beats_per_cycle"
min = 16.0

# Packet head to egress without contention, between ports of equal width
[[goal]]
figure = "bench_head_latency_cycles"
max = 16

# Outline at RTL freeze: four quads of 1,583 by 1,445 um, a 40 um channel and
# 45 um ring margins give a height of 3,020 um, and 1.3 to 1 a width of
# 3,926 um (11,856,000 um2); the bound allows 2% for "about 1.3"
[[goal]]
figure = "die_area_um2"
max = 12100000
