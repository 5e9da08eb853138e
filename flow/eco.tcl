# ECO stages on the routed database
# The first pass (8_route to 9_eco) repairs on global routes and sizes on the extracted wires, with
# the level's own eco.tcl. The second pass (9_eco to 10_size) sizes on the extracted wires of the
# first pass's routed result, with flow/size.tcl, so that every net it times has its wire.

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set eco_source $::env(FLOW_ECO_SOURCE)
set eco_stage $::env(FLOW_ECO_STAGE)
if {$eco_source ni {8_route 9_eco} || $eco_stage ni {9_eco 10_size}} {
  error "unknown ECO pass $eco_source to $eco_stage"
}
set first_pass [expr {$eco_stage eq "9_eco"}]

# Read the cells at all three corners, since sign-off holds slew to the typical corner's limits too
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach lef $block_lefs {
  read_lef $lef
}
define_corners slow typ fast
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
}
foreach {corner lib} $block_libs {
  read_liberty -corner $corner $lib
}
set typ_view [string map {_slow.lib _typ.lib} [lindex $block_libs 1]]
if {[llength $block_libs]} {
  read_liberty -corner typ $typ_view
}
read_db $stage_dir/$eco_source.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints flow
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Time the routed wires as extracted
# Extraction drops the router's patches, so it runs in a session of its own and this one reads its SPEF.
foreach corner {slow typ fast} {
  set copy [corner_spef $stage_dir/$eco_source.spef $corner]
  read_spef -corner $corner $copy
  file delete $copy
}
log "before the ECO: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# Note each net's pins, so that only nets whose pins change or move lose their wires
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y:[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $points]
  }
  return $pins
}
set before [net_pins]

# Open the routing and note every placed cell
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair on the extracted wires first, where the block asks for it
# A step that only resizes keeps every net, so the SPEF times each move.
if {$first_pass && [file exists [block_file eco_spef.tcl]]} {
  source [block_file eco_spef.tcl]
  log "after repair on extracted wires: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

# Repair on the global routes
# With the SPEF loaded, the resizer times each net that it edits with no wire at all (EST-0027): on
# the routed quad it reported 40 nets repaired and left all 30 slew misses as they were. The global
# routes, restored from the router's guides, carry each net's detours, and the resizer updates
# them as it edits.
if {$first_pass} {
  estimate_parasitics -global_routing
  log "on global routes: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

# Edit, then lock the cells that kept their master and place, so that only new, resized and
# moved cells are legalized
# The resizer moves some port buffers as it repairs, so the cells stay free until it is done.
if {$first_pass} {
  source [block_file eco.tcl]
} else {
  source $::env(FLOW_REPO)/flow/size.tcl
}
set locked {}
foreach entry $placed {
  lassign $entry name master location
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/${eco_stage}_congestion.rpt
set route_args [list -output_drc $stage_dir/${eco_stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  log "antenna repair round $round"
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/${eco_stage}_antenna.rpt]
log "ECO route violations [congestion_markers $stage_dir/${eco_stage}_drc.rpt], antenna violations $antennas"

# Fill again and check
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
save_stage $eco_stage
