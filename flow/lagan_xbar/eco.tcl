# Top ECO

# Repair setup, then hold, on the extracted parasitics
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
