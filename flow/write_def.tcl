# DEF of a stage for pictures

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
load_stage $::env(FLOW_STAGE)
write_def $stage_dir/$::env(FLOW_STAGE).def
