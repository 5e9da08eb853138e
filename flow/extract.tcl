# Parasitics of a routed stage

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set stage $::env(FLOW_EXTRACT_STAGE)
load_stage $stage
stage_parasitics $stage
write_spef $stage_dir/$stage.spef
log "wrote $stage.spef"
