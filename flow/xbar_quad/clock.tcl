# Quad clock tree

# Take the SRAM clock pins off the net, so that the tree builder balances registers only
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $sram_master]} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
log "[llength $sram_clock_pins] SRAM clock pins held back from the tree"

# Build the register tree from the spine-edge pin
# Liberty's fanout limit of 8 binds the tree too, so each leaf buffer drives at most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -apply_ndr none
repair_clock_nets

# Hang each SRAM clock pin on a nearby branch about 0.2 ns ahead of the registers' mean latency
# The early clock gives the 5.3 ns read access a little more of the cycle. The SRAM inputs need up to
# 0.4 ns of hold, so an earlier clock would cost a hold buffer on every input. Branch arrivals are
# read with propagated clocks.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - 0.2}]
set branches {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  lappend branches [list [expr {abs($arrival - $target)}] $inst $net]
}
set branches [lsort -real -index 0 $branches]
set tolerance [expr {max(0.15, [lindex $branches 0 0])}]
foreach iterm $sram_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach branch $branches {
    lassign $branch offset inst net
    if {$offset > $tolerance} break
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
}
log "SRAM clock pins on branches within [format %.3f $tolerance] ns of [format %.3f $target] ns"
