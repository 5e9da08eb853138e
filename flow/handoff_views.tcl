# Hand-off views of a routed level

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]

# Scale the final parasitics to one corner, as sign-off reads them
if {[info exists ::env(FLOW_SPEF_CORNER)]} {
  corner_spef $stage_dir/final.spef $::env(FLOW_SPEF_CORNER)
  log "wrote final_$::env(FLOW_SPEF_CORNER).spef"
  exit
}

set views $stage_dir/views
file mkdir $views
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the SDC as sign-off reads it
# The flow holds the quads' scan outputs at 0 for its own timing of the top. Sign-off does not, and
# with the case analysis the top's model would have no arcs to scan_out[15:0].
unset -nocomplain ::tied_low_pins

# Read technology and blocks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach lef $block_lefs {
  read_lef $lef
}

# Resolved SDC of one mode, in one session with all three corners
# With several corners, at_mean_arrival picks the register nearest the mean at every corner, so
# one file serves all three. Sign-off picks a register for each corner on its own.
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $sram_corners $corner].lib
    if {[info exists quad_views]} {
      read_liberty -corner $corner $quad_views/xbar_quad_$corner.lib
    }
  }
  read_db $stage_dir/final.odb
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/final_$corner.spef
  }
  set unannotated [unannotated_drivers]
  if {$unannotated > 0} {
    error "$unannotated drivers without parasitics"
  }

  set ::clock_tree_built 1
  read_constraints $mode
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  log "wrote ${design}_$mode.sdc"
  exit
}

# Timing model and abstract, one corner a session
set corner $::env(FLOW_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $sram_corners $corner].lib
if {[info exists quad_views]} {
  read_liberty $quad_views/xbar_quad_$corner.lib
}
read_db $stage_dir/final.odb
set ::clock_tree_built 1

# Read func mode without the driving cells, as flow/abstract.tcl does for the quad
# A driving cell on a clock port would put its delay into every arc and into the clock tree paths.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints func
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell

# Read the corner's parasitics after the SDC, so that its loads are timed
read_spef $stage_dir/final_$corner.spef
set unannotated [unannotated_drivers]
if {$unannotated > 0} {
  error "$unannotated drivers without parasitics"
}

# Record the mean clock arrival at the registers
set fh [open $views/${design}_clocks_$corner.txt w]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set arrival [mean_clock_arrival $name]
  puts $fh [format "%s %.4f" $name $arrival]
  log "mean clock arrival of $name [format %.3f $arrival] ns ($corner corner)"
}
close $fh

# Write Liberty
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.tmp
set fh [open $model.tmp]
set text [read $fh]
close $fh

# Read each clock's earliest and latest sink at its own pin
# write_timing_model picks the latest sink by its latency with a quad's own clock tree path added, but
# writes only the part up to the quad's clock pin. Where the quads' registers come after the top's, the
# model's latest sink was then a quad's clock pin (0.889 ns for 2.201 ns at the typical corner of the
# clean run). report_clock_latency ranks the sinks the same way but keeps the latency without the quad's
# part, so the sink it reports depends on the order in which it visits them (2.028 ns for 2.201 ns in the
# same run). The tree paths are therefore taken from the arrivals at the register clock pins.
# Remove the SDC's derates first, which write_timing_model leaves out on its own.
unset_timing_derate
sta::worst_slack_cmd max
set tree_paths {}
set sinks {}
set data_paths 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach to {rise fall} {
    foreach limit {min max} {
      set paths [$vertex path_iterator $to $limit]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} $tag -> name mark kind]} {
          incr data_paths
          continue
        }
        if {$kind ne "prop"} {
          error "[get_full_name $pin] has an ideal clock path: $tag"
        }
        set from [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $name] time $from]}]]
        set key [list $name "$from $to" $limit]
        if {![dict exists $tree_paths {*}$key]
            || ($limit eq "max" ? $latency > [dict get $tree_paths {*}$key] : $latency < [dict get $tree_paths {*}$key])} {
          dict set tree_paths {*}$key $latency
          dict set sinks {*}$key [get_full_name $pin]
        }
      }
      $paths finish
    }
  }
}
if {$data_paths} {
  log "$data_paths paths at register clock pins carry no clock and are left out of the tree paths"
}
dict for {name edges} $sinks {
  dict for {edges limits} $edges {
    dict for {limit sink} $limits {
      log "$name $edges $limit sink $sink [format %.3f [dict get $tree_paths $name $edges $limit]] ns"
    }
  }
}

# Write the tree paths into the clock pins
# A positive unate arc's cell_rise is the rising clock at a rising sink, a negative unate arc's the falling
# clock at a rising sink.
set lines {}
set pin {}
set sense {}
set type {}
set table {}
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type {}
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set sense {}
    set type {}
  } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
  } elseif {$type in {min_clock_tree_path max_clock_tree_path}
            && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    set to [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set from [expr {$sense eq "positive_unate" ? $to : ($to eq "rise" ? "fall" : "rise")}]
    set limit [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
    if {![dict exists $tree_paths $pin "$from $to" $limit]} {
      error "no register clock pin gives a $limit latency of $pin from $from to $to for its $type"
    }
    set latency [dict get $tree_paths $pin "$from $to" $limit]
    if {abs($latency - $value) > 0.0005} {
      log "$pin $type $table [format %.3f $value] ns replaced by [format %.3f $latency] ns"
    }
    set line "$head[format %.5f $latency]$tail"
    incr replaced
  }
  lappend lines $line
}
if {!$replaced} {
  error "no clock tree path in [file tail $model.tmp]"
}
set text [join $lines \n]

set fh [open $model w]
puts $fh "/* Timing model of the routed $design ($corner corner) with extracted parasitics, func mode */"
puts $fh "/* No derates and no driving cells on the inputs: apply your own on-chip variation. */"
if {[info exists quad_views]} {
  puts $fh "/* Paths into and out of the quads rest on the quad's own timing model. */"
}
puts -nonewline $fh $text
close $fh
file delete $model.tmp
log "wrote [file tail $model]"

# Write abstract once
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp

# Cut the placement blockages out of every layer's obstruction
# write_abstract_lef obstructs each occupied layer over the whole outline. The top's keep-out holds
# nothing of the block on any layer and is left to the chip's process monitor, so the abstract
# must leave it open.
proc cut_rect {rect hole} {
  lassign $rect left bottom right top
  lassign $hole hole_left hole_bottom hole_right hole_top
  if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
    return [list $rect]
  }
  set hole_left [expr {max($hole_left, $left)}]
  set hole_right [expr {min($hole_right, $right)}]
  set hole_bottom [expr {max($hole_bottom, $bottom)}]
  set hole_top [expr {min($hole_top, $top)}]
  set pieces {}
  if {$hole_bottom > $bottom} { lappend pieces [list $left $bottom $right $hole_bottom] }
  if {$hole_top < $top} { lappend pieces [list $left $hole_top $right $top] }
  if {$hole_left > $left} { lappend pieces [list $left $hole_bottom $hole_left $hole_top] }
  if {$hole_right < $right} { lappend pieces [list $hole_right $hole_bottom $right $hole_top] }
  return $pieces
}
set holes {}
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  set hole {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend hole [ord::dbu_to_microns $value]
  }
  lappend holes $hole
  log "abstract left open at [join $hole { }] um"
}
set fh [open $views/$design.lef.tmp]
set lines [split [string trimright [read $fh] \n] \n]
close $fh
set fh [open $views/$design.lef w]
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    puts $fh $line
    continue
  }
  set rects [list [list $x0 $y0 $x1 $y1]]
  foreach hole $holes {
    set cut {}
    foreach rect $rects {
      lappend cut {*}[cut_rect $rect $hole]
    }
    set rects $cut
  }
  foreach rect $rects {
    puts $fh "${indent}RECT  [join [lmap value $rect {format %.3f $value}] { }] ;"
  }
}
close $fh
file delete $views/$design.lef.tmp
log "wrote $design.lef"
