# Lagan-XBAR quad partition: sign-off configuration

include = "signoff/xbar_quad.limits.toml"
design = "designs/xbar_quad.json"

[files]
synth = "build/flow/xbar_quad/synth/netlist.v"
odb = "build/flow/xbar_quad/final.odb"
gds = "build/flow/xbar_quad/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's extra rules are left out, as at a release of a block over 10,000 cells, because they
# take over an hour on the quad alone
[decks]
extra_rules = false

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/xbar_quad.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_quad.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/xbar_quad.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/xbar_quad.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# Scan is added by the flow; functional comparison holds it off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, and scan_out is tied low in the RTL"

# The quad's resets arrive from the top with the test bypass already applied, so test_mode has no
# load inside the quad. The port stays for the uniform test interface of the four quads.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top applies the reset bypass before the quads, so the quad's test_mode port has no load"

# Port budgets: the top's less the wire inside the top (constraints/xbar_quad.sdc derives them)
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "al_*"
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "xb_*"
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Coverage: branches that no input reaches in simulation
[[coverage.exclude]]
module = "xbar_q_bist_collar"
text = ["end else if (check_valid_q && mismatch && !fail) begin"]
reason = "a BIST read can mismatch only in a faulty macro, and the fault-free SRAM model that sign-off simulates never gives one (make test-bist-fault reaches this branch with planted faults)"
