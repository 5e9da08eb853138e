# Lagan-XBAR quad partition: sign-off configuration

include = "signoff/xbar_quad.limits.toml"
design = "designs/xbar_quad.json"

[files]
synth = "build/flow/xbar_quad/synth/netlist.v"
odb = "build/flow/xbar_quad/final.odb"
gds = "build/flow/xbar_quad/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
