# Top ECO

# Repair fanout and slew, then setup, then hold, on the extracted wires
# Sign-off extracts the slow corner with 11% more wire RC than the flow's nominal extraction, so
# setup keeps a margin for it.
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
