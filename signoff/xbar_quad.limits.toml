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

# Outline at RTL freeze: 53% utilization of 1,192,710 um2 of cells and
# macros at 1.1 to 1 gives a die of about 1,583 by 1,445 um (2,287,000 um2);
# the bounds are 54% and 52% of the same content
[[goal]]
figure = "die_area_um2"
min = 2250000
max = 2340000
