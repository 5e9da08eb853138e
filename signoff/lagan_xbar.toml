# Lagan-XBAR top level: sign-off configuration

include = "signoff/lagan_xbar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lagan_xbar/synth/netlist.v"
odb = "build/flow/lagan_xbar/final.odb"
gds = "build/flow/lagan_xbar/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "xbar_quad"
lef = "build/flow/xbar_quad/views/xbar_quad.lef"
gds = "build/flow/xbar_quad/final.gds"
lib = { slow = "build/flow/xbar_quad/views/xbar_quad_slow.lib", typical = "build/flow/xbar_quad/views/xbar_quad_typ.lib", fast = "build/flow/xbar_quad/views/xbar_quad_fast.lib" }

# Supply taps: five a rail on the ring's west and east sides (TopMetal1), at a tenth, three tenths,
# half, seven tenths and nine tenths of the die height (flow/lagan_xbar/power.tcl), on the die of
# 4,040 by 2,992 um; the east side's points move with the die's width
[power]
sources.VDD = [["TopMetal1", 15.62, 299.0], ["TopMetal1", 15.62, 898.0], ["TopMetal1", 15.62, 1496.0], ["TopMetal1", 15.62, 2094.0], ["TopMetal1", 15.62, 2693.0], ["TopMetal1", 4024.46, 299.0], ["TopMetal1", 4024.46, 898.0], ["TopMetal1", 4024.46, 1496.0], ["TopMetal1", 4024.46, 2094.0], ["TopMetal1", 4024.46, 2693.0]]
sources.VSS = [["TopMetal1", 33.62, 299.0], ["TopMetal1", 33.62, 898.0], ["TopMetal1", 33.62, 1496.0], ["TopMetal1", 33.62, 2094.0], ["TopMetal1", 33.62, 2693.0], ["TopMetal1", 4006.46, 299.0], ["TopMetal1", 4006.46, 898.0], ["TopMetal1", 4006.46, 1496.0], ["TopMetal1", 4006.46, 2094.0], ["TopMetal1", 4006.46, 2693.0]]

# The kit's extra rules are left out, as at a release of a block over 10,000 cells, because they
# take over an hour on the quad alone
[decks]
extra_rules = false

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/lagan_xbar.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lagan_xbar.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/lagan_xbar.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/lagan_xbar.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# Scan is added by the flow; functional comparison holds it off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, and scan_out is tied low in the RTL"

# Lockup latches that the scan stitching puts where a chain changes clock
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is at most 16 bits wide, so bits 31 to 16 of a write are not read"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31 to 16 of read data carry only the 32-bit ID value, and these ten are 0 in it, so synthesis ties them; the six bits that are 1 in the ID come from a register"
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each scan bit for half a period where a chain passes from one clock tree to another"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "bist"]
reason = "outside reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.bist_done", "u_control.start_acknowledge", "u_control.start_request", "u_control.u_apb_bridge.acknowledge", "u_control.u_apb_bridge.request"]
reason = "four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.apb_active_clk"]
reason = "the clk view of the APB domain's active flag, returned into a two-flop synchronizer of pclk, which the bridge waits for before it raises a request"

[[crossing]]
scheme = "reset"
from = ["u_control.u_reset_ctrl.apb_active", "u_control.u_reset_ctrl.core_active", "u_control.u_reset_ctrl.tap_active"]
reason = "each domain's reset-active flag, released into the other domains through their reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_quad*.bist_fail", "u_quad*.bist_fail_addr"]
to = ["u_control.u_tap.data_register"]
reason = "BIST results hold still once the synchronized bist_done is seen, and the TAP captures them only then"

[[crossing]]
scheme = "qualified"
from = ["u_control.reg_write", "u_control.reg_wdata", "u_control.reg_addr"]
reason = "APB access held in pclk registers while the clk side acts on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.start_mask"]
to = ["bist_enable"]
reason = "the TAP's BIST mask holds while the clk side loads it on the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_bridge.held_error", "u_control.u_apb_bridge.held_rdata"]
to = ["apb_prdata", "apb_pslverr"]
reason = "read data and error held in clk registers until pclk sees the synchronized acknowledge"

# Port budgets that the specification leaves to the implementation
# Link and APB ports keep their functional budgets in shift mode, where the clocks are slower.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan inputs outside shift mode carry no tester data and keep a nominal 1.0 ns
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.0]

# Resets: the raw pins reach the flops directly in test mode, so each keeps a budget in its domain
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "presetn"
input_ns = [0.0, 9.0]

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 5.0]

# Coverage: branches that no input reaches in simulation
[[coverage.exclude]]
module = "xbar_bist_ctrl"
text = ["default: begin"]
reason = "the sequencer's state register is reset to IDLE and only ever loaded with the six codes of state_t, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "xbar_q_bist_collar"
text = ["end else if (check_valid_q && mismatch && !fail) begin"]
reason = "a BIST read can mismatch only in a faulty macro, and the fault-free SRAM model that sign-off simulates never gives one (make test-bist-fault reaches this branch with planted faults)"
