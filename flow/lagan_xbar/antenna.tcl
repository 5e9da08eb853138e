# Top edge diodes

# Put a diode beside each gate that a quad drives
# The quads' wires reach these gates, and the quad's abstract tells the router nothing of them.
set block [ord::get_db_block]
set ::edge_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $quad_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      add_diode $net $x $y
    }
  }
}
log "$::edge_diodes diodes beside gates that the quads drive"
