# Top ECO

# Repair fanout, slew and capacitance on the global routes
repair_design -slew_margin 40 -cap_margin 40

# Size up on the extracted wires
# Resizing keeps every net, so the SPEF times each move. Buffering on global routes ran for over
# ten minutes on one thread without ending a pass on the top.
foreach corner {slow typ fast} {
  read_spef -corner $corner $stage_dir/8_route.spef
}
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
