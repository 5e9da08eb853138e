# Quad settings

set design xbar_quad
set sdc_file $::env(FLOW_REPO)/constraints/xbar_quad.sdc
set block_lefs {}
set block_libs {}

# Die and core
# The first synthesis gives 266,000 um2 of logic and 5,979 flops, 380,000 um2 as scan flops, so
# 646,000 um2 of cells without synthesis buffers, and the SRAMs add 385,000 um2. At 53% of the core
# that needs 1.95 mm2: 1,480 by 1,345 um, 1.1 to 1.
set die_width 1480.0
set die_height 1345.0
set core_margin_x 5.28
set core_margin_y 7.56

# Macros
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo 6.0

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
