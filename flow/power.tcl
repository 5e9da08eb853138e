# Power grid stage

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
load_stage 2_floorplan

# Build grid
source [block_file power.tcl]
check_supplies
save_stage 3_power
