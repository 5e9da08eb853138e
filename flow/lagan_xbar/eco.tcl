# Top ECO

# Repair fanout, slew and capacitance on the global routes
repair_design -slew_margin 40 -cap_margin 40

# Size up on the extracted wires
# Resizing keeps every net, so the SPEF times each move. Buffering on global routes ran for over
# ten minutes on one thread without ending a pass on the top. Sign-off's extraction reads about 10%
# more capacitance than the flow's (173 against 156 fF at al_output_source[30]/Q), and timed
# top-route-2 at -0.608 ns where the flow read -0.113 ns, so the margin is 0.5 ns.
foreach corner {slow typ fast} {
  read_spef -corner $corner $stage_dir/8_route.spef
}
repair_timing -setup -setup_margin 0.5 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
