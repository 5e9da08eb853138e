# Lagan-XBAR top constraints

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist flow}} {
  error "lagan_xbar.sdc: unknown timing mode '$mode'"
}

# Clocks
# The tester drives all three clocks at the shift period and in phase, so shift mode times them together.
if {$mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
  set tck_period 40.0
} else {
  set clk_period 8.0
  set pclk_period 20.0
  set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
foreach {clock period} [list clk $clk_period pclk $pclk_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Both are static in every sign-off mode: test_mode selects the reset bypass and scan_en the scan
# path of every flop and the test enable of every clock gate. The flow's own mode leaves them free,
# so that placement buffers their trees and repairs the paths of every mode at once.
switch $mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  bist    { set test_mode_value 0; set scan_en_value 0 }
  flow    { set test_mode_value {}; set scan_en_value {} }
}
if {$mode ne "flow"} {
  set_case_analysis $test_mode_value [get_ports test_mode]
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Link ports
set at_clk [at_mean_arrival clk]
set link_inputs [get_ports {rx_valid* rx_data* rx_last* rx_dest* rx_prio* tx_ready*}]
set link_outputs [get_ports {rx_ready* tx_valid* tx_data* tx_last*}]
set_input_delay {*}$at_clk -max 3.2 $link_inputs
set_input_delay {*}$at_clk -min 0.0 $link_inputs
set_output_delay {*}$at_clk -max 3.2 $link_outputs
set_output_delay {*}$at_clk -min 0.0 $link_outputs

# Scan ports
# Outside shift mode the tester holds the scan inputs still and the chains carry no data, so the
# inputs keep a nominal 1.0 ns. A scan input's path into the scan pin of a pclk or tck flop is a
# clock crossing there, bounded like the others below. With half the clk period, scan_in[18], whose
# chain starts on a tck flop, missed that bound by 1.724 ns (top-trial-2), and a false path in its
# place left the crossing unbounded, which sign-off's constrained check failed (top-route-7).
if {$mode eq "shift"} {
  set scan_in_delay [expr {$clk_period / 2}]
} else {
  set scan_in_delay 1.0
}
set_input_delay {*}$at_clk -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$at_clk -min 0.0 [get_ports scan_in*]
set_output_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]

# APB
set at_pclk [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$at_pclk -max 9.0 $apb_inputs
set_input_delay {*}$at_pclk -min 0.0 $apb_inputs
set_output_delay {*}$at_pclk -max 9.0 $apb_outputs
set_output_delay {*}$at_pclk -min 0.0 $apb_outputs

# TAP
# tap_tdo is launched by the falling edge of tck, and the tester samples it at the next rising edge.
# Its half-period budget is therefore taken against the falling edge, which leaves the pin valid by
# that rising edge. Against the rising edge the same budget would leave no time at all.
set at_tck [at_mean_arrival tck]
set_input_delay {*}$at_tck -max [expr {$tck_period / 2}] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$at_tck -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$at_tck -clock_fall -max [expr {$tck_period / 2}] [get_ports tap_tdo]
set_output_delay {*}$at_tck -clock_fall -min 0.0 [get_ports tap_tdo]

# Test control ports
# In the flow's own mode both are timed as clk inputs with half its period, so that their trees are
# built and repaired. Timed as inputs of tck as well, they met the clock crossings' 8 ns bound
# into clk with tck's half period of 25 ns, a miss of 22 ns that held up repair on global routes.
# Their paths into pclk and tck flops are false here: both ports are static in every sign-off mode,
# so those paths carry no data while pclk or tck runs, and the crossings' bound would only measure
# the clk tree's latency.
if {$mode eq "flow"} {
  set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports {test_mode scan_en}]
  set_input_delay {*}$at_clk -min 0.0 [get_ports {test_mode scan_en}]
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks {pclk tck}]

  # test_mode selects each quad's reset between the synchronized rst_n and the raw pin. Case analysis
  # holds it in every sign-off mode, so the select never switches while clk runs, and the quads'
  # reset pins are timed from rst_n through one input of the bypass or the other. Left free here,
  # its half-period budget and the bypass reached u_quad2/rst_n 1.47 ns late in top-route-4's ECO,
  # where setup repair stalled on a path that no sign-off mode has.
  set_false_path -from [get_ports test_mode] -through [get_pins u_quad*/rst_n]
}

# Resets
# Each reset is asserted asynchronously and released through its domain's synchronizer, or in test
# mode straight into the flops through the bypass, which makes it a clocked input of its own domain.
# rst_n keeps 2 ns so that, in test mode, the raw pin still reaches every quad flop within the cycle
# (the quads' reset trees take 4 ns of it). trst_n keeps 5 ns because it also clears the falling-edge
# TDO flop, which checks it half a period after the rising edge.
set_input_delay {*}$at_clk -max 2.0 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$at_pclk -max 9.0 [get_ports presetn]
set_input_delay {*}$at_pclk -min 0.0 [get_ports presetn]
set_input_delay {*}$at_tck -max 5.0 [get_ports trst_n]
set_input_delay {*}$at_tck -min 0.0 [get_ports trst_n]

# Clock crossings
# clk, pclk and tck are asynchronous outside shift mode. Every crossing goes through a two-flop
# synchronizer or is held stable by a four-phase handshake, so each direction is bounded by one
# clk period without the clock latency, and carries no hold check.
if {$mode ne "shift"} {
  foreach {from to} {clk pclk pclk clk clk tck tck clk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Shift mode holds scan_en at 1, so every scan flop takes SCD and never samples D. The crossings into
# D pins then carry no data, and their checks would only measure the clk tree's 3 ns of extra latency,
# which lines it up with the quads. They keep the functional modes' bound of one core clock period,
# 8 ns without the clock latency, which is also the longest set_max_delay that the specification
# allows, and carry no hold check. Scan data between clocks still passes through SCD pins and the
# lockup latches, which stay timed.
if {$mode eq "shift"} {
  set scan_flop_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
    -filter "lib_pin_name == D"]
  if {[llength $scan_flop_data]} {
    foreach {from to} {clk pclk pclk clk clk tck tck clk} {
      set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -through $scan_flop_data \
        -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -through $scan_flop_data -to [get_clocks $to]
    }
  }
}
