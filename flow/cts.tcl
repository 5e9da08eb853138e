# Clock tree stage

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
load_stage 5_scan
read_constraints flow
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Build the tree
source [block_file clock.tcl]

# Read the constraints again, so that port budgets follow the tree's mean latency
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement

# Repair setup, then hold, and legalize
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
save_stage 6_cts
