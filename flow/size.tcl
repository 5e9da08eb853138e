# Sizing on the routed ECO

# The first ECO pass sizes on the extracted wires of the routed database, but the nets that its
# repair on global routes added or gave new pins have no extracted wire there, so it times them as
# if they had none. Route-10's quad closed at +0.300 ns in the flow and read -0.112 ns at sign-off,
# with a hold buffer and an upsized buffer on such nets in its worst path, and top-route-5 read
# -0.333 ns with an sg13g2_a22oi_1 driving 176 fF. In this pass every timed net has its extracted
# wire at each corner's capacitance. Sizing keeps every net, so only the resized cells move and
# only the nets on their pins are routed again. The margin covers the flow's own mode, in which
# route-10's routed ECO read -0.027 ns where sign-off's func mode read -0.112 ns.
if {![info exists size_setup_margin]} {
  set size_setup_margin 0.2
}

# Put back the buffers that outputs driven by a partition lost
buffer_block_outputs sg13g2_buf_2

# Repair slew, capacitance and fanout, with strong buffers
# A buffer that this step adds has new nets with no extracted wire, and global routes cannot stand
# in for them once the first pass has resized cells (RSZ-0074). In the closing run's quad an added
# sg13g2_buf_1 split a net of nine loads and, routed, drove 214 fF at a slew of 1.34 ns (-0.770 ns),
# so each buffer that the repair adds is sized up to sg13g2_buf_8.
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -slew_margin 15 -cap_margin 15
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $existing [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $strong
  incr upsized
}
log "$upsized buffers added by the repair, each sized to sg13g2_buf_8"

# Size up each driver that still breaks the capacitance or slew limit
# repair_design left route-10's in_data_q[24] (329.9 fF against 300 fF) and route-11's place14954, an
# sg13g2_buf_1 driving 314 fF over 700 um, as they were, and top-route-7's two slew misses of 2.55 ns
# against 2.507 ns. The next larger cell of the same function keeps the net. A pin of a bus, such as
# an SRAM's A_ADDR[1] at 0.64 ns against 0.595 ns, is matched too.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name pin_name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "electrical violator $name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {![$iterm isOutputSignal]} {
      set inst ""
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set inst [$pin getInst]
        }
      }
      if {$inst eq ""} continue
    }
    if {$inst ni $drivers} {
      lappend drivers $inst
    }
  }
  set resized 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} continue
    set next ""
    set next_size 0
    foreach cell [get_lib_cells ${base}_*] {
      set cell_name [get_name $cell]
      if {[regexp {^(.*)_(\d+)$} $cell_name -> other_base other] && $other_base eq $base && $other > $size
          && ($next eq "" || $other < $next_size)} {
        set next $cell_name
        set next_size $other
      }
    }
    if {$next eq ""} continue
    log "[$inst getName] over the capacitance or slew limit: $master to $next"
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr resized
  }
  if {!$resized} break
}

# Size for setup, then hold
repair_timing -setup -setup_margin $size_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap
repair_timing -hold -hold_margin 0.03 -setup_margin $size_setup_margin -max_buffer_percent 2
log "after sizing on the routed ECO's extracted wires: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
