# Top settings

set design lagan_xbar
set sdc_file $::env(FLOW_REPO)/constraints/lagan_xbar.sdc
set quad_views $::env(FLOW_QUAD_DIR)/views
set block_lefs [list $quad_views/xbar_quad.lef]
set block_libs [list slow $quad_views/xbar_quad_slow.lib fast $quad_views/xbar_quad_fast.lib]

# Die and core
# The die follows the quad: two quads and the spine across, two quads and a channel of at most
# 40 um up, and 45 um all round for the TopMetal1 and TopMetal2 ring. The plan sized the spine at
# about 540 um for 17,000 cells; synthesis gives the top 25,392, and at 540 um the crossbar's wires
# overflowed the vertical layers in global routing. At 660 um global routing passed, but detailed
# routing left 16,556 violations after two passes, most of them on Metal2 across the spine. The
# spine is widened to 800 um, about in proportion to the cells. With the quad of 1,550 by 1,409 um
# the die is 3,990 by 2,946 um, 1.35 to 1.
set spine_width 800.0
set quad_channel 38.0
set ring_margin 45.0

# Macros
set quad_master xbar_quad
set macro_halo 4.0

# Ports
set buffer_block_ports 0

# Placement and routing
# The spine's cells fill about a quarter of it, and a lower target spreads the crossbar slices
# over more of its height.
set place_density 0.40
# Signals stop at TopMetal1, which leaves TopMetal2 to the supply straps
# The router does not keep TopMetal2's spacing to wide metal (TM2.bR, 5.0 um): in top-route-2 a signal
# wire ran 4.36 um from a VSS strap. Signals used 0.42% of TopMetal2's global-route capacity there,
# and none needs to pass over a quad, since every quad pin faces the spine or its own port edge.
set signal_layers Metal2-TopMetal1

# Paths watched in timing reports
set watched_paths {
  "Allocator iteration, quad requests across the spine" -through u_quad*/al_req*
  "Allocator stage registers" -to u_alloc.g_stage*
  "Allocator commit" -to {al_grant* al_held_output* al_output_busy* al_input_busy*}
  "Crossbar, quad read data across the spine" -through u_quad*/xb_in_data*
  "Crossbar register to quad egress across the spine" -through u_quad*/xb_out_data*
}

# Repair stops short of this core utilization, which the quads alone take to 81%
set repair_max_utilization 92

# Quad outputs that the quad's RTL ties low until the chains are stitched; the quad's timing model
# has no arc to them, so the flow holds them at 0 to keep the top's scan outputs constrained
set tied_low_pins {u_quad*/scan_out*}

# Routing
# Global-route room held back on each layer
# The spine carries 32 buses of 34 bits into the crossbar. Holding back 0.65 of Metal2 and 0.5 of
# Metal3, as in the quad, left Metal2 at 114% and Metal3 at 79% of their room (88,706 and 47,136
# overflow), while Metal5 and the top metals stayed under 40%.
# With 0.3 on Metal2 and Metal3 and the 540 um spine, the crossbar's vertical wires overflowed
# Metal2 and Metal4 in a band at mid-height of the spine. On the 800 um spine, 0.4 on Metal2 left
# one overflow and 0.2 none; 0.35 keeps room on Metal2 for the detailed router, which left most of
# its violations there on the 660 um spine at 0.2.
set layer_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set top_routing_layer TopMetal1

# Leave setup repair on global routes to the ECO
# On the top it ran for over ten minutes on one thread without ending its first pass, at the reset
# net to the quads (-1.47 ns at u_quad2/rst_n).
set groute_setup_repair 0
