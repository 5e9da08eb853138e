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

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "bist"]
reason = "outside reset pins, each released through its own two-flop reset synchronizer"
