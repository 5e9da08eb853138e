# Quad ECO

# Repair setup, then hold, on the extracted wires
# The SRAM inputs need 0.39 ns of hold at the fast corner, which the estimates before routing
# understated, and the margin covers the extraction of sign-off.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
