# Views of a placed block for the level above

source $::env(FLOW_REPO)/flow/procs.tcl
source [block_file setup.tcl]
set corner $::env(FLOW_CORNER)
set ::flow_corner $corner
set views $stage_dir/views

# Read one corner alone, so that each view gets its own corner's delays
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set liberty_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $liberty_names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib

# Read the quad with its clock tree, so that the model carries the quad's insertion delay
set source $::env(FLOW_ABSTRACT_SOURCE)
read_db $stage_dir/$source.odb
set_wire_parasitics
set ::clock_tree_built 1

# Read the constraints without their driving cells, or every arc and the insertion delay would count
# the clock port's driver
# OpenSTA keeps a driving cell after set_drive 0, which the views of route-5 and earlier relied on.
# With the SDC's sg13g2_buf_2 on the clock port the insertion read 2.169 ns at the slow corner
# (route-5), 1.775 ns without it in sta on sign-off's parasitics. The top's tree balanced its
# registers to the first, and flat timing of top-route-2 then found the quads' registers at a mean
# of 2.90 to 2.99 ns and the top's at 3.64 ns: at the top a sg13g2_buf_16 drives the quad's clock pin.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints func
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell
stage_parasitics $source

# Record the mean clock arrival at the quad's registers, for the top's early branches
set insertion [mean_clock_arrival clk]
set fh [open $views/xbar_quad_insertion_$corner.txt w]
puts $fh [format "%.4f" $insertion]
close $fh
log "mean clock arrival at the quad's registers [format %.3f $insertion] ns ($corner corner, $source)"

# Write Liberty, marked as an estimate
set model $views/xbar_quad_$corner.lib
write_timing_model -library_name xbar_quad_$corner -cell_name $design $model.tmp
set fh [open $model.tmp]
set text [read $fh]
close $fh
set fh [open $model w]
if {$source eq "final"} {
  puts $fh "/* Timing model of the routed xbar_quad ($corner corner) with extracted parasitics */"
} else {
  puts $fh "/* Estimate: timing model of xbar_quad ($corner corner) from stage $source, with estimated */"
  puts $fh "/* wire parasitics. It is replaced by the routed quad's model. */"
}
puts -nonewline $fh $text
close $fh
file delete $model.tmp
log "wrote [file tail $model]"

# Write abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar_quad.lef
  log "wrote xbar_quad.lef"
}
