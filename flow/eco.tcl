# ECO stage on the routed database

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
load_stage 8_route
set ::clock_tree_built 1
read_constraints flow
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Time the routed wires as extracted
# Extraction drops the router's patches, so it runs in a session of its own and this one reads its SPEF.
read_spef $stage_dir/8_route.spef
log "before the ECO: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# Note each net's pins, so that only nets whose pins change or move lose their wires
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set pins [$net getName] [lsort $points]
  }
  return $pins
}
set before [net_pins]

# Open the routing and lock every placed cell, so that only new and resized cells move
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Edit
source [block_file eco.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, then route them
set after [net_pins]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
log "$rerouted nets changed by the ECO"
# The detailed router settles the little overflow that the incremental global route may leave
global_route -end_incremental -allow_congestion
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $stage_dir/eco_antenna.rpt]
log "ECO route violations [congestion_markers $stage_dir/eco_drc.rpt], antenna violations $antennas"

# Fill again and check
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
save_stage 9_eco
