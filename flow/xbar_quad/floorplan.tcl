# Quad floorplan

# Create die, rows and tracks
set core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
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

# Stack the SRAMs on the west edge in two facing pairs
# Every signal pin lies on the macro's south edge in R0. SRAM0 (north, R0) faces SRAM1 (MX) across
# the channel of ports 0 and 1; SRAM2 (R0) lies back to back with SRAM1 and faces SRAM3 (MX, south)
# across the channel of ports 2 and 3.
# SRAM1 and SRAM2 stand 2.1 um apart. The macro's NWell and Metal2 reach to 0 and 0.03 um of its
# north edge, so abutted macros break the kit's NW.b (0.62 um, same net) and M2.b (0.21 um) along
# the seam. The gap also clears NW.b1 (1.8 um, different net), and as five tracks of 0.42 um it keeps
# SRAM1's pins on the same track grid.
set sram_gap 2.1
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set srams [find_macros $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 $sram_master instances, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel [expr {($core_top - $core_bottom - 4 * $sram_height) / 2}]
set sram3_y $core_bottom
set sram2_y [expr {$core_bottom + [snap [expr {$sram_height + $channel}] $row_height]}]
set sram1_y [expr {$sram2_y + $sram_height + $sram_gap}]
set sram0_y [expr {$core_bottom + [snap [expr {$core_top - $core_bottom - $sram_height}] $row_height]}]
set placements [list R0 $sram0_y MX $sram1_y R0 $sram2_y MX $sram3_y]
foreach inst $srams {orientation y} $placements {
  place_macro -macro_name [$inst getName] -location [list $core_left [expr {$y + 0.002}]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep cells off the macro edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put link pins on the west edge facing each channel, ports in order from north to south
# They stand 2.1 um apart, so that each channel's 152 pins span 317 um of its 441 um. At 1.26 um the
# top's buffer for each pin could not stand level with it in the strip beside the quad, and the
# top's global route overflowed there (5,412 markers in all, most of them in the strips).
proc link_pins {port} {
  set pins [concat [port_bits rx_valid $port $port] [port_bits rx_ready $port $port] \
    [port_bits rx_last $port $port] [port_bits rx_dest [expr {4 * $port + 3}] [expr {4 * $port}]] \
    [port_bits rx_prio [expr {2 * $port + 1}] [expr {2 * $port}]] \
    [port_bits rx_data [expr {32 * $port + 31}] [expr {32 * $port}]] \
    [port_bits tx_valid $port $port] [port_bits tx_ready $port $port] [port_bits tx_last $port $port] \
    [port_bits tx_data [expr {32 * $port + 31}] [expr {32 * $port}]]]
  return $pins
}
set link_pitch 2.1
set edges {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend edges [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set upper_channel [list [lindex $edges 3] [lindex $edges 0]]
set lower_channel [list [lindex $edges 7] [lindex $edges 4]]
foreach {first second} {0 1 2 3} channel [list $upper_channel $lower_channel] {
  set pins [lreverse [concat [link_pins $first] [link_pins $second]]]
  set span [expr {([llength $pins] - 1) * $link_pitch}]
  set start [snap [expr {([lindex $channel 0] + [lindex $channel 1] - $span) / 2}] 0.42]
  place_edge_pins $pins west Metal3 $start $link_pitch
}

# Put spine pins on the east edge from the south end, 1.68 um apart
# The quad's south end faces the middle of the top in R0, and its north end in MX, where the
# crossbar and allocator sit. The allocator and stop pins come first, nearest the allocator. The
# crossbar pins follow, interleaved bit by bit to meet the bit slices, then the configuration, BIST
# and test pins. At 0.84 um the crossbar pins of the four quads met the spine in a band of about
# 230 um on each side of the middle, where about 1,700 nets cross the spine, and the top needed an
# 800 um spine to route them. With only the crossbar pins spread, the quad's own global route
# overflowed behind the other pins at 0.84 um (26 markers on Metal3 to Metal5).
set allocator_pins [concat [port_bits xb_in_stop 3 0] [port_bits xb_out_stop 3 0] \
  [port_bits al_req 63 0] [port_bits al_first 15 0] [port_bits al_first_valid 3 0] \
  [port_bits al_urgent 3 0] [port_bits al_release 3 0] [port_bits al_grant 3 0] \
  [port_bits al_grant_port 15 0] [port_bits al_contended 15 0] [port_bits al_out_busy 3 0]]
set crossbar_pins {}
for {set bit 0} {$bit < 34} {incr bit} {
  for {set port 0} {$port < 4} {incr port} {
    switch $bit {
      32 { lappend crossbar_pins "xb_in_valid\[$port\]" "xb_out_valid\[$port\]" }
      33 { lappend crossbar_pins "xb_in_last\[$port\]" "xb_out_last\[$port\]" }
      default {
        set index [expr {32 * $port + $bit}]
        lappend crossbar_pins "xb_in_data\[$index\]" "xb_out_data\[$index\]"
      }
    }
  }
}
set other_pins [concat \
  cfg_valid cfg_write [port_bits cfg_addr 4 0] [port_bits cfg_wdata 15 0] cfg_ack cfg_error \
  [port_bits cfg_rdata 15 0] [port_bits cfg_port_active 3 0] [port_bits cfg_port_width 7 0] \
  [port_bits cfg_all_active 15 0] [port_bits cfg_all_width 31 0] \
  bist_hold bist_run bist_write bist_read bist_swap [port_bits bist_addr 7 0] bist_data bist_expect \
  bist_clear bist_init [port_bits bist_enable 3 0] bist_idle [port_bits bist_fail 3 0] \
  [port_bits bist_fail_addr 31 0] rst_n test_mode scan_en [port_bits scan_in 3 0] [port_bits scan_out 3 0]]
set spine_pins [concat $allocator_pins $crossbar_pins $other_pins]
set spine_end [place_edge_pins $spine_pins east Metal3 [expr {$core_bottom + 12.6}] 1.68]
log "spine pins end at y = $spine_end um"

# Put the clock pin at the south end of the spine edge, nearest the top's clock branch
# With the pin just north of the spine pins, 1,000 um up the edge, the top's branch to each quad ran
# 1,000 um of wire, which held the quads' registers 2.1 ns after the top's and needed 17 delay
# stages ahead of the top's own trees (top-trial-2).
place_edge_pins clk east Metal3 [expr {$core_bottom + 4.2}] 0

# Check that nothing was left for the pin placer
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
