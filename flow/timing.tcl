# Timing report of one stage in one mode

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set stage $::env(FLOW_TIMING_STAGE)
set mode $::env(FLOW_MODE)
file mkdir $stage_dir/reports
set report $stage_dir/reports/${stage}_$mode.txt

load_stage $stage
if {[scan $stage %d] >= 6} {
  set ::clock_tree_built 1
}
read_constraints $mode
check_constraints $mode
stage_parasitics $stage

# Summarize
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set summary [format "%s %s %s setup WNS %s TNS %s hold WNS %s (ns, slow and fast corners)" \
  $design $stage $mode $setup_wns $setup_tns $hold_wns]
log $summary

# Report worst paths
sta::redirect_file_begin $report
puts $summary
puts "\n== worst setup endpoints, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
puts "\n== worst setup path, slow corner"
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
puts "\n== worst hold path, fast corner"
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 3
puts "\n== design rule violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# Report the paths that the plan watches
foreach {title option pattern} $watched_paths {
  if {$option eq "-through"} {
    set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
  } else {
    set objects [concat [get_cells -quiet $pattern] [get_ports -quiet $pattern]]
  }
  puts "\n== $title"
  if {![llength $objects]} {
    puts "no objects match $pattern"
    continue
  }
  report_checks -scenes slow -path_delay max $option $objects -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3
}
sta::redirect_file_end
