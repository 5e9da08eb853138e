# Shared flow procedures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage_dir $::env(FLOW_DIR)

proc block_file {name} {
  return $::env(FLOW_REPO)/flow/$::env(FLOW_DESIGN)/$name
}

proc log {message} {
  puts "flow: $message"
}

# Read technology, cells and macros at the slow and fast corners
proc read_libraries {} {
  global platform sram_dir block_lefs block_libs
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  define_corners slow fast
  set ::flow_corners {slow fast}
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
  foreach {corner lib} $block_libs {
    read_liberty -corner $corner $lib
  }
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Read a stage's database with the libraries and wire parasitics
proc load_stage {name} {
  global stage_dir
  read_libraries
  read_db $stage_dir/$name.odb
  set_wire_parasitics
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.tmp
  file rename -force $stage_dir/$name.odb.tmp $stage_dir/$name.odb
  log "saved $name.odb"
}

# Read one mode's constraints and fail on any query that matches nothing
proc read_constraints {mode} {
  global sdc_file
  set ::env(SIGNOFF_MODE) $mode
  set ::constraint_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::constraint_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {uplevel #0 [list source $sdc_file]} result]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$status} {
    error "reading [file tail $sdc_file] in mode $mode: $result"
  }
  foreach miss $::constraint_misses {
    puts "flow: ERROR constraint matches nothing: $miss"
  }
  if {[llength $::constraint_misses]} {
    error "[llength $::constraint_misses] constraint(s) in [file tail $sdc_file] match nothing in mode $mode"
  }
  if {[info exists ::tied_low_pins]} {
    set_case_analysis 0 [get_pins $::tied_low_pins]
  }
  log "read [file tail $sdc_file] in mode $mode"
}

# Fail on unclocked registers, unconstrained endpoints and ports without a budget
proc check_constraints {mode} {
  set report $::stage_dir/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay > $report
  if {[file size $report] > 0} {
    puts [exec head -40 $report]
    error "check_setup in mode $mode found problems, see [file tail $report]"
  }
  log "constraints complete in mode $mode"
}

# Put pins in the given order along one die edge, from start towards higher coordinates
proc place_edge_pins {names edge layer start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "place_edge_pins: no port $name"
    }
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size {1.0 0.2} }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size {1.0 0.2} }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size {0.2 1.0} }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# Bits of a bus port from high to low, or the port itself
proc port_bits {name {high ""} {low ""}} {
  if {$high eq ""} {
    return [list $name]
  }
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Macro instances of one master, in dictionary order of their names
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Fail on a macro that is unplaced, off the grid, outside the core or over another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend errors "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach error $errors {
    puts "flow: ERROR illegal macro placement: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] illegal macro placement(s)"
  }
  log "[expr {[llength $boxes] / 2}] macros placed legally"
}

# Fail on a supply pin off its net, or a grid that leaves an instance or a shape unconnected
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "flow: ERROR unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open unconnected supply pin(s)"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::stage_dir/power_grid_$net.rpt} result]} {
      error "power grid check of $net failed: $result"
    }
  }
  log "every supply pin connected, grid complete"
}

# Cells that placement and repair never add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*}

# Join the pins that scan_replace leaves open
# The enable goes to scan_en, so that every mode times the flop input it selects. Until the chains
# are stitched, each flop's scan data pin takes its own output, which gives shift mode a real
# flop-to-flop path and leaves no input open.
proc connect_scan_pins {block} {
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_en_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
    [$inst findITerm SCD] connect [$output getNet]
    incr count
  }
  log "$count scan flops"
}

# Give every group of nearby cell pins on a tie cell its own tie cell, at most fanout pins each
proc share_tie_cells {master_name port_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set created 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend groups [list [list 0 $x $iterm]]
      } else {
        lappend loads [list [expr {$y / 50000}] $x $iterm]
      }
    }

    # Group cell pins in 50 um bands, west to east; a macro pin keeps a tie cell of its own, because
    # the SRAM inputs allow only 0.38 ns of slew
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      lappend groups [lrange $loads $first [expr {$first + $fanout - 1}]]
    }
    foreach group $groups {
      set tie [odb::dbInst_create $block $master "tie_[incr created]_[$inst getName]"]
      set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $port_name] connect $tie_net
      lassign [[lindex $group 0 2] getAvgXY] found x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $tie_net
      }
    }

    # Keep the original cell for the ports that it drives
    if {![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  log "$created $master_name cells, at most $fanout loads each"
}

# Markers in a router's report, which the router writes only when it has some
proc congestion_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set fh [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  return $count
}

# Put an antenna diode on a net, beside the given point, for legalization to settle
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set name "edge_diode_[incr ::edge_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Wire parasitics of a stage: placement estimates, global routes, or extraction of the routed wires
# The timer does not take extract_parasitics' results in the same session (report_parasitic_annotation
# counted every driver unannotated), so the extraction goes through a SPEF that the timer reads
# back, at each corner that the session defines.
# Extracted capacitance at each corner, as sign-off reads it
# The kit's extraction rules are nominal. Sign-off writes the same extraction for each corner and
# scales its capacitance by *C_UNIT: 1.12 at the slow corner and 0.88 at the fast one.
set ::flow_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# A copy of a SPEF file with its capacitance scaled for a corner, in the same folder
proc corner_spef {path corner} {
  set factor [dict get $::flow_cap_scale $corner]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    error "no *C_UNIT line in $path"
  }
  set scaled [string map [list $line "*C_UNIT [expr {$value * $factor}] $unit"] $text]
  set copy [file rootname $path]_$corner.spef
  set channel [open $copy w]
  puts -nonewline $channel $scaled
  close $channel
  return $copy
}

proc stage_parasitics {stage} {
  global platform stage_dir
  set number [scan $stage %d]
  if {$stage eq "final" || $number >= 8} {
    if {![info exists ::process_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::process_corner X
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $stage_dir/extract_[pid].spef
    write_spef $spef
    if {[info exists ::flow_corners]} {
      foreach corner $::flow_corners {
        set copy [corner_spef $spef $corner]
        read_spef -corner $corner $copy
        file delete $copy
      }
    } else {
      set copy [corner_spef $spef $::flow_corner]
      read_spef $copy
      file delete $copy
    }
    file delete $spef
    set unannotated [unannotated_drivers]
    if {$unannotated > 0} {
      error "$unannotated drivers without extracted parasitics"
    }
  } elseif {$number == 7} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Take the port buffers off the scan outputs again, whose tie cells the stitching replaces with the
# chains' last flops
# A scan output that a partition drives keeps its buffer.
proc unbuffer_scan_outputs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set input_net [[$buffer findITerm A] getNet]
      set tied 0
      foreach driver [$input_net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} break
      $bterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $bterm connect $input_net
      incr removed
      break
    }
  }
  log "$removed scan output buffers removed"
}

# Buffer each output that a partition drives with no buffer between
# Top-route-5's sign-off counted the quads' scan outputs scan_out[0] to scan_out[15] as ports with no
# buffer: buffer_ports gave them one, and setup repair took it out again. Marked dont_touch, such a
# buffer stopped repair_design in placement (RSZ-3006), so the last ECO pass puts one back at the
# port, inside the core, where none is left.
proc buffer_block_outputs {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || ![[[[lindex $drivers 0] getInst] getMaster] isBlock]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    incr added
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name block_output_buffer_$added -net_name block_output_buffer_${added}_net
  }
  log "buffered $added outputs that a partition drives with no buffer between"
}

# Count the drivers that the timer has no parasitics for, leaving out drivers of nets without loads
# (the tree's dummy loads, an unread input)
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "report_parasitic_annotation gave no count: $text"
  }
  set block [ord::get_db_block]
  set count 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [$bterm getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr count
  }
  return $count
}
