# Top clock tree

# Hold the quads' clock pins back from the tree builder
set block [ord::get_db_block]
set quad_master_db [[ord::get_db] findMaster $quad_master]
set clock_port_net [[$block findBTerm clk] getNet]
set quad_clock_pins {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] eq $quad_master_db} {
    lappend quad_clock_pins $iterm
  }
}
if {[llength $quad_clock_pins] != 4} {
  error "expected 4 quad clock pins on clk, found [llength $quad_clock_pins]"
}
foreach iterm $quad_clock_pins {
  $iterm disconnect
}

# Build the clk, pclk and tck register trees from the south-edge pins
# Liberty's fanout limit of 8 binds the tree too, so each leaf buffer drives at most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -apply_ndr none

# Buffer long clock wires, before the quads' branch is built so that only the register trees change
# In top-route-2 one leaf of the tck tree reached seven registers over 1,000 um (0.30 pF), and its
# clock pins saw 240 ps of slew at the typical corner, against the 150 ps that sign-off allows.
repair_clock_nets -max_wire_length 400

# Split every clock driver with more than eight loads, Liberty's fanout limit
# The tree builder gave the pclk root sixteen loads (clkbuf_0_pclk in top-route-2). Each group of at
# most eight loads, taken in order of position, gets a buffer of the driver's own kind at its centre,
# so that every load of the driver gains the same stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set per [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      set name [$inst getName]_split_$group
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    log "[$inst getName] drove [llength $loads] loads: split into $groups groups"
    incr split
  }
  return $split
}
split_clock_fanout 8
detailed_placement

# Build the quads' own branch: up the spine to the middle, out to each spine edge, then to each pin
# The branch is a plain buffer H, so that its four ends see the same wire and stages.
set clock_master [[ord::get_db] findMaster sg13g2_buf_16]
proc clock_buffer {name input x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::clock_master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}
set port_box [[$block findBTerm clk] getBBox]
set middle_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set pin_points {}
foreach iterm $quad_clock_pins {
  set box [$iterm getBBox]
  lappend pin_points [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set middle_y 0.0
foreach point $pin_points {
  set middle_y [expr {$middle_y + [lindex $point 2] / 4}]
}
set net [clock_buffer quad_clock_root $clock_port_net $middle_x 50.0]
set net [clock_buffer quad_clock_spine $net $middle_x [expr {$middle_y / 2}]]
set net [clock_buffer quad_clock_middle $net $middle_x $middle_y]
set side_nets {}
foreach side {west east} {
  set side_x [expr {$side eq "west" ? $middle_x - 200.0 : $middle_x + 200.0}]
  dict set side_nets $side [clock_buffer quad_clock_$side $net $side_x $middle_y]
}
foreach point $pin_points {
  lassign $point iterm x y
  set side [expr {$x < $middle_x ? "west" : "east"}]
  set name [[$iterm getInst] getName]
  set leaf [clock_buffer ${name}_clock [dict get $side_nets $side] [expr {$side eq "west" ? $x + 20.0 : $x - 20.0}] $y]
  $iterm connect $leaf
}
detailed_placement
log "quad clock branch of 9 buffers built"

# Buffer the branch's long wires
# A leaf of the branch drove 1,000 um of wire up the spine edge to its quad's clock pin, 0.449 ns at
# the fast corner where the register trees' stages take 0.05 ns. Wire delay scales little between
# corners, so with the branch balanced at the slow corner the quads' registers came 0.54 ns after
# the top's at the fast corner, and hold repair ran out of buffers at 3,361 (top-trial-2). Short
# wires leave the branch made of cell delay, as the register trees are.
repair_clock_nets -max_wire_length 250
detailed_placement

# Keep the quads' branch on the clk port's own net
# The repair can buffer the port's net, and a buffer shared by the branch and the register trees would
# take the delay stages below to both sides: 40 stages left both 5 ns later and hold repair at the quads'
# rx_data pins ran out of buffers. The branch's root stands 50 um from the port.
set branch_input [[$block findInst quad_clock_root] findITerm A]
set branch_net [$branch_input getNet]
if {$branch_net ne $clock_port_net} {
  $branch_input disconnect
  $branch_input connect $clock_port_net
  log "quad clock branch moved from [$branch_net getName] back onto the clk port's net"
}

# Delay the register trees' root until the quads' registers and the top's meet
# The quad's clock pin sees the branch delay, and its registers the quad's own insertion delay on top.
# Both sides are read with propagated clocks, after each step's legalization.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
set quad_insertion [string trim [read [open $quad_views/xbar_quad_insertion_slow.txt]]]
proc clock_balance {} {
  set pin_arrival 0.0
  foreach iterm $::quad_clock_pins {
    set name [[$iterm getInst] getName]/clk
    set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return [list [expr {$pin_arrival + $::quad_insertion}] [mean_clock_arrival clk slow]]
}
lassign [clock_balance] quad_arrival register_arrival
log [format "quad registers at %.3f ns, top registers at %.3f ns" $quad_arrival $register_arrival]
set root_pins {}
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getInst] getName] ne "quad_clock_root"} {
    lappend root_pins $iterm
  }
}
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set stages 0
set input $clock_port_net
while {$register_arrival < $quad_arrival - 0.05 && $stages < 40} {
  incr stages
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$stages]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clock_delay_${stages}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu [expr {$middle_x + 10.0}]] [ord::microns_to_dbu [expr {60.0 + 4 * $stages}]]
  $buffer setPlacementStatus PLACED
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $output
  }
  set input $output
  detailed_placement
  estimate_parasitics -placement
  lassign [clock_balance] quad_arrival register_arrival
}
log [format "%d delay buffers ahead of the register trees: quad registers at %.3f ns, top registers at %.3f ns" \
  $stages $quad_arrival $register_arrival]

# Delay the quads' branch instead where the quads' registers come first
set quad_root_pin [[$block findInst quad_clock_root] findITerm A]
set quad_stages 0
while {$quad_arrival < $register_arrival - 0.05 && $quad_stages < 20} {
  incr quad_stages
  set input_net [$quad_root_pin getNet]
  set buffer [odb::dbInst_create $block $delay_master quad_delay_$quad_stages]
  set output [odb::dbNet_create $block quad_delay_${quad_stages}_net]
  $output setSigType CLOCK
  $quad_root_pin disconnect
  $quad_root_pin connect $output
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu [expr {$middle_x - 10.0}]] [ord::microns_to_dbu [expr {60.0 + 4 * $quad_stages}]]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  lassign [clock_balance] quad_arrival register_arrival
}
log [format "%d delay buffers ahead of the quads' branch: quad registers at %.3f ns, top registers at %.3f ns" \
  $quad_stages $quad_arrival $register_arrival]
