# Diodes for the stricter antenna deck's marks

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set eco_source $::env(FLOW_ECO_SOURCE)
set eco_stage $::env(FLOW_ECO_STAGE)
load_stage $eco_source
set ::clock_tree_built 1
read_constraints flow
set_routing_layers -signal $signal_layers

# Read the marked gates
set channel [open $::env(FLOW_ANTENNA_GATES)]
set gates {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 6} {
    error "unreadable line in the list of marked gates: $line"
  }
  lappend gates $line
}
close $channel
log "[llength $gates] gates marked by the stricter deck"
if {![llength $gates]} {
  save_stage $eco_stage
  exit
}

remove_fillers
global_route -start_incremental

# Put a diode against each marked gate
# The deck counts a diffusion for a gate only from the metal step that joins it, so the diode must
# stand close enough to the pin that the router joins the two below the net's long wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set nets {}
set pairs {}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
foreach gate $gates {
  lassign $gate master_name x y pin_name ratio step
  set point_x [expr {round($x * $units)}]
  set point_y [expr {round($y * $units)}]
  set found ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    error "no $master_name at $x, $y"
  }
  set net [[$found findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "[$found getName]/$pin_name has no net"
  }
  # Start from the pin itself: legalization moves the diode to the nearest free site
  # Placed at the far edge of a wide flop, 15 um from its D pin, a diode joined the pin only on Metal4.
  set diode [odb::dbInst_create $block $diode_master "deck_diode_[incr ::deck_diodes]"]
  [$diode findITerm A] connect $net
  lassign [[$found findITerm $pin_name] getAvgXY] pin_found pin_x pin_y
  $diode setOrient [$found getOrient]
  $diode setLocation [expr {$pin_x - [$diode_master getWidth] / 2}] [[$found getBBox] yMin]
  $diode setPlacementStatus PLACED
  if {$net ni $nets} {
    lappend nets $net
  }
  lappend pairs $diode [$found findITerm $pin_name] $ratio $step
}

# Legalize the diodes alone
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach {diode iterm ratio step} $pairs {
  lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set distance [expr {(abs($diode_x - $pin_x) + abs($diode_y - $pin_y)) / double($units)}]
  log [format "%s %.1f um from %s/%s on %s (%s at %s)" [$diode getName] $distance [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] $ratio $step]
}

# Route the diodes' nets again
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log "[llength $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/${eco_stage}_congestion.rpt
set route_args [list -output_drc $stage_dir/${eco_stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  log "antenna repair round $round"
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $stage_dir/${eco_stage}_antenna.rpt]
log "deck diode route violations [congestion_markers $stage_dir/${eco_stage}_drc.rpt], antenna violations $antennas"

# Fill again and check
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
save_stage $eco_stage
