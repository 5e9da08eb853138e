# Top floorplan

# Size the die from the quad
set quad_master_db [[ord::get_db] findMaster $quad_master]
set quad_width [ord::dbu_to_microns [$quad_master_db getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master_db getHeight]]
set die_width [expr {2 * ($quad_width + $port_strip + $ring_margin) + $spine_width}]
set die_height [expr {2 * ($quad_height + $ring_margin) + $quad_channel}]
log "die [format %.1f $die_width] by [format %.1f $die_height] um"

# Create die, rows and tracks
set core_area [list $ring_margin $ring_margin [expr {$die_width - $ring_margin}] [expr {$die_height - $ring_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Swap every flop for its scan twin
set block [ord::get_db_block]
scan_replace
connect_scan_pins $block

# Drop synthesis buffers
remove_buffers

# Place quads at the four corners of the core, mirrored about the spine and the middle
# u_quad1 and u_quad3 are the south quads, mirrored about the horizontal axis so that all four face
# the middle of the spine with their crossbar and allocator pins.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set quad_master_db [[ord::get_db] findMaster $quad_master]
set quad_width [ord::dbu_to_microns [$quad_master_db getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master_db getHeight]]
# place_macro moves a macro by up to a track to align its pins, so aim 1 um inside the strips.
set west_x [expr {$core_left + $port_strip}]
set east_x [expr {$core_right - $port_strip - $quad_width - 1.0}]
set north_y [expr {$core_top - $quad_height - 1.0}]
if {$north_y - ($core_bottom + $quad_height) > 40.0} {
  error "the channel between north and south quads is wider than 40 um"
}
set quad_places [list \
  u_quad0 R0 $west_x $north_y \
  u_quad1 MX $west_x $core_bottom \
  u_quad2 MY $east_x $north_y \
  u_quad3 R180 $east_x $core_bottom]
foreach {name orientation x y} $quad_places {
  if {[$block findInst $name] eq "NULL"} {
    error "no quad instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_left [expr {$west_x + $quad_width}]
set spine_right $east_x
log "spine [format %.1f [expr {$spine_right - $spine_left}]] um wide"

# Keep cells off the quad edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement and every layer in the keep-out, a tenth of the width by a tenth of the height
set keepout_width [expr {$die_width / 10}]
set keepout_height [expr {$die_height / 10}]
set keepout_left [expr {($die_width - $keepout_width) / 2}]
set keepout_right [expr {($die_width + $keepout_width) / 2}]
set keepout_bottom [expr {$die_height - $keepout_height}]
set keepout_box [list [ord::microns_to_dbu $keepout_left] [ord::microns_to_dbu $keepout_bottom] \
  [ord::microns_to_dbu $keepout_right] [ord::microns_to_dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$keepout_box
}
log "keep-out [format %.1f $keepout_left] to [format %.1f $keepout_right] um, above [format %.1f $keepout_bottom] um"

# Put each link pin on the outer edge level with the quad pin on its net
# The quad pins already lie in port order from north to south on each side.
set link_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx)_} [$bterm getName]]} continue
  set quad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $quad_master_db} {
      set quad_pin $iterm
    }
  }
  if {$quad_pin eq ""} {
    error "link port [$bterm getName] reaches no quad pin"
  }
  set box [$quad_pin getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {[$box xMin] < [ord::microns_to_dbu [expr {$die_width / 2}]] ? "west" : "east"}]
  place_edge_pins [list [$bterm getName]] $edge Metal3 $y 0
  incr link_ports
}
log "$link_ports link pins level with their quad pins"

# Put test, TAP, clock, reset and APB pins on the south edge around the spine
# The clock pin sits in the middle of the spine, where its trunk starts.
set south_pins [concat [port_bits scan_in 7 0] [port_bits scan_out 7 0] \
  [port_bits scan_in 19 16] [port_bits scan_out 19 16] test_mode scan_en \
  tck trst_n tap_tms tap_tdi tap_tdo rst_n clk presetn pclk \
  apb_psel apb_penable apb_pwrite [port_bits apb_paddr 11 0] [port_bits apb_pwdata 31 0] \
  [port_bits apb_prdata 31 0] apb_pready apb_pslverr \
  [port_bits scan_in 15 8] [port_bits scan_out 15 8]]
set south_pitch 1.92
set clock_index [lsearch $south_pins clk]
set start [snap [expr {$die_width / 2 - $clock_index * $south_pitch}] 0.48]
place_edge_pins $south_pins south Metal2 $start $south_pitch

# Check that nothing was left for the pin placer
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
