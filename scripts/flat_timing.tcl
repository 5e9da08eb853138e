# Flat timing of lagan_xbar with the quad netlist in its four places

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    stop "missing file '$path'"
  }
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_QUAD_NETLIST FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 20}]
set quads {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out

# Pick the corner's Liberty
# The SRAM ships its fast view at -55 C only, so it is paired with the cells' -40 C view.
switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default { stop "unknown corner $corner" }
}
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]

# Check inputs before the long reads
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
foreach path [concat $libraries [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_QUAD_NETLIST)]] {
  need_file $path
}
if {!$no_spef} {
  foreach name {FLAT_TOP_SPEF FLAT_QUAD_SPEF} {
    if {![info exists ::env($name)]} {
      stop "$name is not set (FLAT_NO_SPEF=1 times without parasitics)"
    }
    need_file $::env($name)
  }
}
say "mode $mode, corner $corner[expr {$no_spef ? ", no parasitics (development only)" : ""}]"

# Read cells and link both levels
set start [clock seconds]
foreach path $libraries {
  read_liberty $path
}
# Read the quad last, because a later module definition replaces an earlier stub of the same name.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_QUAD_NETLIST)
link_design lagan_xbar
foreach quad $quads {
  set instance [get_cells -quiet $quad]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "xbar_quad"} {
    stop "$quad is not an xbar_quad instance"
  }
  if {[llength [get_cells -quiet $quad/*]] == 0} {
    stop "$quad holds no cells"
  }
}
say "linked [llength [get_cells -hierarchical *]] instances in [expr {[clock seconds] - $start}] s"

# Read the constraints of the mode
# A routed layout has its clock tree, so the SDC's port budgets count from the propagated mean arrival.
# The synthesized netlists have none and keep ideal clocks.
set ::env(SIGNOFF_MODE) $mode
if {!$no_spef} {
  set ::clock_tree_built 1
}
read_sdc constraints/lagan_xbar.sdc
if {!$no_spef} {
  set_propagated_clock [all_clocks]
}

# Read parasitics, the quad's once for each instance
if {!$no_spef} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach quad $quads {
    read_spef -path $quad $::env(FLAT_QUAD_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set channel [open $out/annotation.txt]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    stop "no annotation count in $out/annotation.txt"
  }

  # Count the unannotated drivers that load something, and those with some loads left out
  # The tree's dummy loads (clkload) drive nothing and have no net to annotate.
  set loaded {}
  set partial {}
  set section full
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set section partial
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > [llength $pin]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || [llength $partial]} {
    stop "[llength $loaded] loaded drivers without parasitics (e.g. [lrange $loaded 0 1]) and [llength $partial]\
      with some loads left out (e.g. [lrange $partial 0 1]), list in $out/annotation.txt"
  }
  say "parasitics on every loaded driver ($unannotated drive nothing) after [expr {[clock seconds] - $start}] s"
}

# Find unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
set channel [open $out/unconstrained.txt]
set text [read $channel]
close $channel
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
} elseif {[string trim $text] ne ""} {
  stop "unparsed check_setup report $out/unconstrained.txt"
}

# Report slack and the worst paths
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count $paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/$side.rpt
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] 0 2] {
    say "  $side [format %.3f [get_property $path slack]] ns\
      [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value]} {
    stop "no slack found (setup $setup_wns, hold $hold_wns)"
  }
}

# Judge the session
set failures {}
if {$setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints (list in $out/unconstrained.txt)"
}
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
say "result $mode $corner setup WNS $setup_wns TNS $setup_tns hold WNS $hold_wns TNS $hold_tns\
  unconstrained $unconstrained [expr {[clock seconds] - $start}] s: $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
