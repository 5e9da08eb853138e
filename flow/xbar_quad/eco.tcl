# Quad ECO

# Repair fanout, slew and capacitance, then setup, then hold, on the global routes
# The scan stitching gives some drivers a ninth load after placement repair. The margins cover the
# extracted wires, which timed slower than the global routes on the routed quad (worst setup slack
# -1.17 ns extracted against -0.64 ns on global routes, slew 2.70 ns against 1.90 ns at the worst
# SRAM BIST pin).
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10

# Buffer each SRAM read-data output whose load lies far from it
# Extracted, eight B_DOUT nets loaded their pins with up to 85.6 fF against the SRAM's 64 fF
# (sign-off run route-5), where the global routes had timed them inside the 40% margin above. Those
# nets were 300 to 340 um long, with their one load 230 to 320 um from the pin; a repair on the
# extracted wires found them but inserted one buffer in 24 nets, since it times new nets with no
# wire. A sg13g2_buf_4 at the pin takes the wire from the SRAM wherever the load is over 150 um
# away, about 40 fF of wire.
set far_limit [ord::microns_to_dbu 150]
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no position for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set far 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [$load getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= $far_limit} continue
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_dout_buffer_$buffered -net_name sram_dout_buffer_${buffered}_net
  }
}
log "buffered $buffered SRAM read-data outputs whose load lies over 150 um away"

# Repair slew and capacitance, then size up, on the extracted wires with sign-off's capacitance at
# each corner
# Resizing keeps every net, so the SPEF times each move; new nets have no wire there. On route-5's
# quad, sizing on the SPEF took the flow's setup slack from -0.304 to +0.093 ns. Sized ahead of the
# repairs on global routes, a route-6 trial stopped with RSZ-0074, as the routes restored from the
# guides no longer reached the resized cells' pins; so it comes last, as in the top's ECO.
# Route-7 sized to +0.075 ns with a 0.1 ns margin, and read -0.127 ns once the 1,065 changed nets
# were routed again and extracted: a margin of 0.1 ns does not cover the new routes. At 0.3 ns the
# incremental global route of route-6 at 1,550 by 1,409 um finished congested and the detailed route
# stopped with DRT-0352; the outline of 1,583 by 1,445 um leaves the room for it.
# The slew repair catches a driver whose extracted wire breaks the limit where its global route did
# not: route-7's one slew miss, 0.638 ns against 0.595 ns at an SRAM address pin.
foreach corner {slow typ fast} {
  set copy [corner_spef $stage_dir/8_route.spef $corner]
  read_spef -corner $corner $copy
  file delete $copy
}
log "on extracted wires: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
# Hold repair keeps the sizing's setup margin, and a second sizing pass follows it: in route-9 the
# last hold repair put two buffers on a crossbar input whose new nets the SPEF did not time, and
# the routed quad read -0.193 ns where the ECO had sized to +0.228 ns.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -setup_margin 0.3 -max_buffer_percent 10
repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
log "after sizing on extracted wires: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
