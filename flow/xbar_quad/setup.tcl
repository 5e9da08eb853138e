# Quad settings

set design xbar_quad
set sdc_file $::env(FLOW_REPO)/constraints/xbar_quad.sdc
set block_lefs {}
set block_libs {}

# Die and core
# The outline is the one given at RTL freeze: 53% utilization of 1,192,710 um2 of cells and
# macros at 1.1 to 1 gives 1,583 by 1,445 um. Route-7 at 1,550 by 1,409 um ended at 55.7%, with the
# ECO's sizing margin held to 0.1 ns because a larger one congested its incremental global route.
set die_width 1583.0
set die_height 1445.0
set core_margin_x 5.28
set core_margin_y 7.56

# Macros
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo 6.0

# Ports
# A buffer at each port gives the top a small load at every quad input and a strong driver at
# every output, which drives up to 0.11 pF of the top's wire across the spine.
set buffer_block_ports 1

# Placement and routing
set place_density 0.62
set signal_layers Metal2-Metal5

# Paths watched in timing reports
set watched_paths {
  "SRAM read path" -through */B_DOUT*
  "SRAM write path" -through */A_DIN*
  "Allocator requests" -through al_req*
  "Crossbar input" -through xb_in_data*
}

# Repair stops short of this core utilization, macros included
set repair_max_utilization 70

# Routing
# Global-route room held back on each layer, most on the pin-access layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set top_routing_layer Metal5
