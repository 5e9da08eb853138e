# Lagan-XBAR quad partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 14,000 cells
cells = 28000

# Static IR drop: 2% at 1.25 times full-load power is 1.6% at the
# workload's power, of which the quad takes 0.6% and the top 1.0%
[limits]
ir_drop_pct = 0.6

# Quads use Metal1 to Metal5 and TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 125 MHz in function, capture and BIST; 25 MHz in scan shift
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
