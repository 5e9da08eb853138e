# Quad ECO

# Repair fanout and slew, then setup, then hold, on the extracted wires
# The scan stitching gives some drivers a ninth load after placement repair.
repair_design
# Sign-off extracts the slow corner with 11% more wire RC than the flow's nominal extraction, so
# setup keeps a margin for it.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
