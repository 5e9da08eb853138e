# Final database, netlist and DEF

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
load_stage $::env(FLOW_FINAL_SOURCE)
check_supplies

# Write the hand-off files
write_def $stage_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $stage_dir/final.v
write_verilog -include_pwr_gnd $stage_dir/final_pg.v
save_stage final
