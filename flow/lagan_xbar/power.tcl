# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build ring and straps
# Five taps a rail on the ring's west and east sides feed the block. TopMetal2 straps carry the whole
# block's current from both sides to the spine. At 250 mW (208 mA) a uniform load fed from both ends
# of 3.59 mm drops I L R / 8 W, which stays under 1% (12 mV) with W = 120 um of TopMetal2 a rail at
# 0.0145 ohm a square: twelve straps of 10 um. Ring and straps stop at the keep-out, whose
# obstructions pdngen leaves alone, so each half of the north edge is fed from its own side.
# The two rings stand 5.0 um apart: TopMetal2 lines over 5 um wide that run side by side for more
# than 50 um need 5.0 um (the kit's TM2.bR), and at 3.0 um the VDD and VSS rings broke it along the
# south edge and both halves of the north edge. The rings then lie 6 to 41 um from the die's edge.
set core [[ord::get_db_block] getCoreArea]
set strap_pitch [snap [expr {[ord::dbu_to_microns [$core dy]] / 12}] 4.0]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 15.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the quads from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name quad -macro -cells $quad_master -voltage_domains CORE
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

pdngen

# Keep signals clear of the TopMetal2 supply shapes by the wide-metal spacing
# The router keeps only the plain spacing to wide metal, and TM2.bR asks 5.0 um beside it. Each
# obstruction reaches 4.0 um past its shape, and the router keeps its own spacing to that.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set clearance [ord::microns_to_dbu 4.0]
set obstructed 0
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
      odb::dbObstruction_create [ord::get_db_block] $tm2 [expr {[$box xMin] - $clearance}] \
        [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
      incr obstructed
    }
  }
}
log "$obstructed TopMetal2 supply shapes obstructed for signals"
