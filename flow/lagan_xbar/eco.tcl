# Top ECO

# Repair fanout, slew and capacitance, then setup, then hold, on the global routes
# The same margins as the quad's ECO, whose extracted wires timed slower than its global routes.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
