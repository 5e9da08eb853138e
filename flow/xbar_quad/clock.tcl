# Quad clock tree

# Build one tree from the spine-edge pin for registers, clock gates and SRAM clock pins
# Liberty's fanout limit of 8 binds the tree too, so each leaf buffer drives at most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -apply_ndr none
repair_clock_nets

# Give each sink that the builder hung on a trunk net a buffer of its own
# Route-11's builder put g_port[0].u_port.bist_a_data[18] on a level-7 net, 700 um from its driver
# beside that net's leaf buffers, and its clock pin slew read 210 ps at the typical corner against
# 150 ps. A buf_8 beside the sink takes the far end of the net, as the leaf buffers there do. A sink
# near its driver sees the trunk's slew all the same: route-16's g_port[1].u_port.bist_a_data[14],
# 55 um from the driver of a 1,251 um trunk, read 153 ps. So every sink on a net that feeds the
# builder's own buffers gets one, which also puts it at the leaf level with the others.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_distance [ord::microns_to_dbu 100]
set far_sinks {}
set near_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set trunk 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set trunk 1
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || !$buffers} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
      lappend far_sinks [list $net $sink]
    } elseif {$trunk} {
      lappend far_sinks [list $net $sink]
      incr near_sinks
    }
  }
}
set taps 0
foreach entry $far_sinks {
  lassign $entry net sink
  incr taps
  set buffer [odb::dbInst_create $block $tap_master clock_tap_$taps]
  set tap_net [odb::dbNet_create $block clock_tap_${taps}_net]
  $tap_net setSigType CLOCK
  $sink disconnect
  $sink connect $tap_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  lassign [[$sink getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
log "[expr {$taps - $near_sinks}] sinks over 100 um from their trunk net's driver and $near_sinks nearer ones given a buffer of their own"

# Take the SRAM clock pins off the delay chains that the builder adds to balance them
# The chains clock the SRAMs after the registers, against a hold time of 0.72 ns at the slow corner
# on every SRAM input. At the leaf level the SRAMs come a little ahead of the registers, and the read
# path and the read address keep 0.6 and 0.7 ns of setup.
set block [ord::get_db_block]
set removed 0
foreach inst [find_macros $sram_master] {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      set input_net [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
      set net $input_net
    }
  }
}
log "$removed delay buffers taken off the SRAM clock pins"

# Put each SRAM's clock pins on an early branch
# The builder balances the SRAM clock pins with the registers, within a few tens of picoseconds
# either way. A buf_8 beside each SRAM takes the tree at the level whose arrival, with the buffer,
# comes nearest the register mean less the lead, so the read path gains the lead and the SRAM
# inputs gain hold margin. The lead is set at the slow corner and gives about 0.5 ns at typical.
set sram_lead 0.75
set branch_delay 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $sram_lead}]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [find_macros $sram_master] {
  set clock_pins {}
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    lappend clock_pins [$inst findITerm $name]
  }

  # Walk up the tree from the SRAM to the clock port
  set best_net ""
  set best_error 1e9
  set net [[lindex $clock_pins 0] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    }
    set error [expr {abs($arrival + $branch_delay - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
    if {$driver eq ""} break
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Drive the four clock pins from a buffer beside them on that net
  set x 0
  set y 0
  foreach pin $clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create [ord::get_db_block] $branch_master $name]
  set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $branch setSigType CLOCK
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $branch
  }
  [$buffer findITerm X] connect $branch
  [$buffer findITerm A] connect $best_net
  $buffer setLocation [expr {$x / 4}] [expr {$y / 4}]
  $buffer setPlacementStatus PLACED
}

# Drop the tree buffers that the SRAMs alone loaded
set dropped 1
set unloaded 0
while {$dropped} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match clkbuf* [$inst getName]]} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set dropped 1
    incr unloaded
  }
}
estimate_parasitics -placement
foreach inst [find_macros $sram_master] {
  set pin [get_pins [$inst getName]/A_CLK]
  log "[$inst getName] clock [format %.3f [get_property $pin arrival_max_rise]] ns against a register mean of [format %.3f $register_mean] ns (slow corner)"
}
log "$unloaded tree buffers dropped with the SRAM loads"
