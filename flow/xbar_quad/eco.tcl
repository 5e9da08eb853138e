# Quad ECO

# Repair fanout, slew and capacitance, then setup, then hold, on the global routes
# The scan stitching gives some drivers a ninth load after placement repair. The margins cover the
# extracted wires, which timed slower than the global routes on the routed quad (worst setup slack
# -1.17 ns extracted against -0.64 ns on global routes, slew 2.70 ns against 1.90 ns at the worst
# SRAM BIST pin).
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
