# Top ECO on the extracted wires

# Balance the top's registers against the quads' on the routed tree
# The tree is balanced at placement on estimated wires. Routed and extracted, the quads' registers
# led the top's by 0.43 to 0.53 ns at the slow corner in top-route-4, which gave the output hold
# misses, flat hold misses on link inputs and the clock report's quad offsets. Each delay stage is
# about 0.13 ns at the slow corner: stages are taken out at a chain's head, or added there, until
# the two means are within half a stage at the slow corner. Where the quads' registers come first
# and no stage is left ahead of the register trees, stages go ahead of the quads' branch instead.
# The quads' registers are their clock pins' arrival plus the routed quad's own insertion from its
# views.
set quad_views $::env(FLOW_QUAD_DIR)/views
foreach corner {slow typ fast} {
  set fh [open $quad_views/xbar_quad_insertion_$corner.txt]
  set quad_insertion($corner) [string trim [read $fh]]
  close $fh
}
proc clock_offset {corner} {
  set register_arrival [mean_clock_arrival clk $corner]
  set sum 0.0
  set pins [get_pins u_quad*/clk]
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times clk $corner]]}]
  }
  return [expr {$sum / [llength $pins] + $::quad_insertion($corner) - $register_arrival}]
}
proc log_offsets {when} {
  set text {}
  foreach corner {slow typ fast} {
    lappend text [format "%s %+.3f" $corner [clock_offset $corner]]
  }
  log "quad registers against the top's $when: [join $text {, }] ns"
}

# The pins on the clock port's net that belong to the quads' side or to the register trees' side
proc side_pins {side} {
  set pins {}
  foreach iterm [$::clock_port_net getITerms] {
    set quad_side [regexp {^(quad_clock_root|quad_delay_)} [[$iterm getInst] getName]]
    if {($side eq "quad") == $quad_side} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Take out the delay stage at the head of a side, if there is one
proc remove_stage {side} {
  set pins [side_pins $side]
  if {[llength $pins] != 1} {
    return 0
  }
  set head [[lindex $pins 0] getInst]
  if {![regexp {^(clock_delay_|quad_delay_)} [$head getName]]} {
    return 0
  }
  set output_net [[$head findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $head} continue
    $iterm disconnect
    $iterm connect $::clock_port_net
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output_net
  return 1
}

# Put a delay stage at the head of a side
proc add_stage {side index} {
  set block [ord::get_db_block]
  set pins [side_pins $side]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set name [expr {$side eq "quad" ? "quad_delay_eco_$index" : "clock_delay_eco_$index"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $::clock_port_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 4.0]}]
  $buffer setPlacementStatus PLACED
}

log_offsets "before balancing"
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set half_stage 0.065
set moves 0
while {[clock_offset slow] < -$half_stage && $moves < 12} {
  incr moves
  if {![remove_stage top]} {
    add_stage quad $moves
  }
}
while {[clock_offset slow] > $half_stage && $moves < 12} {
  incr moves
  if {![remove_stage quad]} {
    add_stage top $moves
  }
}
log_offsets "after $moves stages moved"
