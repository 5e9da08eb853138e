# Quad partition constraints

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture bist flow}} {
  error "xbar_quad.sdc: unknown timing mode '$mode'"
}

# Clock
if {$mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Spine ports, which face the top's crossbar and allocator across the spine
set spine_inputs [get_ports {al_grant* al_contended* al_out_busy* xb_in_stop* xb_out_valid* xb_out_last* \
  xb_out_data* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_all_active* cfg_all_width* bist_hold bist_run \
  bist_write bist_read bist_swap bist_addr* bist_data bist_expect bist_clear bist_init bist_enable*}]
set spine_outputs [get_ports {al_req* al_first* al_urgent* al_release* xb_in_valid* xb_in_last* xb_in_data* \
  xb_out_stop* cfg_ack cfg_error cfg_rdata* cfg_port_active* cfg_port_width* bist_idle bist_fail*}]

# Drive and load
# In the flow's own mode each spine output carries the top's wire, so that its port buffer is sized
# to drive it. Top-route-5 loaded the quads' spine outputs with up to 0.2 pF of wire (extracted), and
# its worst path began at u_quad0/xb_in_data[105], whose sg13g2_buf_1 drove 245 fF at a slew of
# 1.54 ns. Sign-off's modes keep the 20 fF load that the sign-off settings give every port.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
if {$mode eq "flow"} {
  set_load 0.200 $spine_outputs
}
set_max_fanout 8 [current_design]

# Port budgets
# The top gives each boundary path one 8 ns clk cycle. The quad keeps 2.0 ns of it between its pin
# and its own boundary flop (clock to output, or wire, a select and the scan flop's 0.5 ns setup),
# and the top keeps 6.0 ns for the spine wire and its own logic. The same budgets stand in shift
# mode, where the functional inputs of the scan flops are still timed.
# Link ports carry the top's 3.2 ns plus 0.2 ns for the top's pin buffer and the 45 um from the die
# edge to the quad. Scan ports carry the top's half shift period plus 2.0 ns for about 2 mm of
# buffered wire from the top's south edge to the farthest quad pin. The quad's reset comes from one
# top flop in the south of the spine and feeds every quad flop, so its tree keeps 4 ns.
# A spine input arrives at least 0.1 ns after the mean clock arrival: each comes from a top register
# through the top's spine wire, and top-route-5 held every spine input at the quads' own hold arcs
# with 0.152 ns or more to spare at the fast corner (0.376 ns on average over 1,088 pins). At 0.0 ns,
# route-10's hold repair put four buffers on xb_out_last[2], whose path then missed setup by 0.112 ns.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Link ports
set link_inputs [get_ports {rx_valid* rx_data* rx_last* rx_dest* rx_prio* tx_ready*}]
set link_outputs [get_ports {rx_ready* tx_valid* tx_data* tx_last*}]
set_input_delay {*}$at_clk -max 3.4 $link_inputs
set_input_delay {*}$at_clk -min 0.0 $link_inputs
set_output_delay {*}$at_clk -max 3.4 $link_outputs
set_output_delay {*}$at_clk -min 0.0 $link_outputs

# Spine ports
set_input_delay {*}$at_clk -max 6.0 $spine_inputs
set_input_delay {*}$at_clk -min 0.1 $spine_inputs
set_output_delay {*}$at_clk -max 6.0 $spine_outputs
set_output_delay {*}$at_clk -min 0.0 $spine_outputs

# Test control ports
# In the flow's own mode both are timed as clk inputs with half the period, so that their trees
# are built and repaired.
if {$mode eq "flow"} {
  set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] [get_ports {test_mode scan_en}]
  set_input_delay {*}$at_clk -min 0.0 [get_ports {test_mode scan_en}]
}

# Reset
set_input_delay {*}$at_clk -max 4.0 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$at_clk -max [expr {$clk_period / 2 + 2.0}] [get_ports scan_in*]
set_input_delay {*}$at_clk -min 0.0 [get_ports scan_in*]
set_output_delay {*}$at_clk -max [expr {$clk_period / 2 + 2.0}] [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0 [get_ports scan_out*]
