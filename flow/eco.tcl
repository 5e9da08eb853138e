# ECO stage on a routed database

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set source_stage $::env(FLOW_ECO_SOURCE)
load_stage $source_stage
read_constraints $::env(FLOW_ECO_MODE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF_DIR)/$corner.spef
}
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Open the routing, edit, and route what moved
remove_fillers
global_route -start_incremental

# Lock every placed cell, so that only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [block_file eco.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
save_stage 9_eco
