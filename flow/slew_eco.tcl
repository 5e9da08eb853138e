# Last ECO of a routed level: slew and capacitance violators that the ECO routes left
# The size stage checks slew and capacitance on the extracted wires of the first ECO, ahead of its
# own routes, so a net that those routes or their neighbours change is not checked again. In the
# top's clean-checkout run of the mended RTL, _16201_, an sg13g2_nand3_1 output of 472 um, read
# 2.53 ns of slew at the slow corner after the size stage (limit 2.507), and sg13g2_nand3 has one
# size. This stage reads the extracted wires of the level's last stage, puts an sg13g2_buf_8
# halfway between each violating driver and its loads, and routes only the nets that change.
# With no violator it saves the database unchanged.
# Its reading of the corners, its violator pattern and its routing repeat flow/eco.tcl, flow/size.tcl
# and flow/antenna_eco.tcl. They are kept apart here, since a shared procedure in any of those files
# or in procs.tcl would change the inputs of every stage that the quad's layout was built with.

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set eco_source $::env(FLOW_ECO_SOURCE)
set eco_stage $::env(FLOW_ECO_STAGE)

# Cells at all three corners, since sign-off holds slew to each corner's limits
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
if {[llength $block_libs]} {
  read_liberty -corner typ [string map {_slow.lib _typ.lib} [lindex $block_libs 1]]
}
read_db $stage_dir/$eco_source.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints flow
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
foreach corner {slow typ fast} {
  set copy [corner_spef $stage_dir/$eco_source.spef $corner]
  read_spef -corner $corner $copy
  file delete $copy
}
set unannotated [unannotated_drivers]
if {$unannotated > 0} {
  error "$unannotated drivers without extracted parasitics in $eco_source.spef"
}

# The driving output pin of each slew or capacitance violator
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name pin_name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "electrical violator $name is not in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "electrical violator $name/$pin_name has no net"
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    error "electrical violator $name/$pin_name has no driving cell"
  }
  if {[$net getSigType] eq "CLOCK" || ![string match sg13g2_* [[[$driver getInst] getMaster] getName]]} {
    error "electrical violator $name/$pin_name is on [$net getName], which this stage does not buffer"
  }
  if {$driver ni $drivers} {
    lappend drivers $driver
  }
}
log "[llength $drivers] nets over the slew or capacitance limit on the extracted wires of $eco_source"
if {![llength $drivers]} {
  save_stage $eco_stage
  exit
}

remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# A strong buffer halfway between the driver and the centre of its loads
set units [$block getDbUnitsPerMicron]
set count 0
set nets {}
foreach driver $drivers {
  set net [$driver getNet]
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach pin [$net getITerms] {
    if {$pin eq $driver} continue
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  lassign [$driver getAvgXY] found x y
  set mid_x [expr {($x + $sum_x / double($loads)) / 2.0 / $units}]
  set mid_y [expr {($y + $sum_y / double($loads)) / 2.0 / $units}]
  incr count
  set name [$net getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list $mid_x $mid_y] -buffer_name slew_buffer_$count \
    -net_name slew_net_$count
  lappend nets $net [$driver getNet]
  log [format "%s/%s drives %s (%d loads): sg13g2_buf_8 at %.1f, %.1f" [[$driver getInst] getName] \
    [[$driver getMTerm] getName] $name $loads $mid_x $mid_y]
}

# Legalize the new buffers alone, then route their nets again
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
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
log "slew ECO route violations [congestion_markers $stage_dir/${eco_stage}_drc.rpt], antenna violations $antennas"

# Fill again and check
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
save_stage $eco_stage
