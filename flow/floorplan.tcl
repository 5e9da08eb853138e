# Floorplan stage

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]

# Read netlist
read_libraries
read_verilog $stage_dir/synth/netlist.v
link_design $design
set_wire_parasitics
read_constraints flow
check_constraints flow

# Build floorplan
source [block_file floorplan.tcl]
check_macros
report_design_area
save_stage 2_floorplan
