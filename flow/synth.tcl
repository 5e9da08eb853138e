# Synthesis

yosys -import

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Keep clock gates, scan flops, delay cells and pad-like cells out of the mapping.
# Plain flops are mapped here and swapped for their scan twins after floorplanning.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq_1 sg13g2_ebufn_* sg13g2_einvn_*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and RTL
read_liberty -lib -overwrite $stdcell_lib
read_liberty -lib -overwrite $sram_lib
set slang_args [list --top $design -D SYNTHESIS]
foreach module [split [string trim $::env(FLOW_BLACKBOX)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Generic synthesis
synth -flatten -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register it holds, so that timing reports name registers
yosys rename -wire

# Map flops and logic
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero
set period_ps [expr {int($::env(FLOW_PERIOD_NS) * 1000)}]
set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 0.006"
close $fh
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Drop parameters from black-box instances, which the netlist reader can't take
foreach module [split [string trim $::env(FLOW_BLACKBOX)]] {
  tee -q -o $out/blackbox.il dump t:$module
  set fh [open $out/blackbox.il]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $fh]] {
    lappend names $name
  }
  close $fh
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Report and write
tee -o $out/check.txt check
tee -o $out/stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/netlist.v

# Count cells with and without buffers
set total 0
set buffers 0
set area 0.0
set fh [open $out/stat.txt]
foreach line [split [read $fh] \n] {
  if {[regexp {^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count cell_area cell]} {
    incr total $count
    if {[string match sg13g2_buf_* $cell]} {
      incr buffers $count
    }
  }
}
close $fh
set fh [open $out/cells.txt w]
puts $fh "$design cells $total, buffers $buffers, cells without buffers [expr {$total - $buffers}]"
close $fh
