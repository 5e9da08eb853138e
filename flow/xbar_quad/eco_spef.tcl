# Quad ECO on the extracted wires, ahead of the repairs on the global routes

# Size up on the extracted wires
# Resizing keeps every net, so the SPEF times each move. A trial on route-5's routed quad took the
# flow's extracted setup slack from -0.304 ns to +0.093 ns with this step ahead of the global-route
# repairs. Sign-off's extraction timed route-5 0.19 ns worse than the flow's (-0.491 against
# -0.304 ns), but a margin of 0.3 ns upsized 178 cells on route-6's routed quad, and the incremental
# global route finished congested: the detailed route after the first antenna repair then stopped
# with DRT-0352 twice. With 0.1 ns, 718 nets changed against 855, and it routed. Buffering here
# stops the estimate on global routes that follows (EST-0005).
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
