# Quad edge diodes

# Put a diode beside each input pin
# The top's wires reach the quad's gates through these pins, and the quad's abstract tells the
# top nothing of their gate area.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::edge_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![llength [$net getITerms]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  add_diode $net $x $y
}
log "$::edge_diodes diodes on the quad's inputs"
