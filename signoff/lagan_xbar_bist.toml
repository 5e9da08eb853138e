# Lagan-XBAR top level in memory BIST: the second power workload

include = "signoff/lagan_xbar.toml"
name = "lagan_xbar_bist"

# Activity of the tap_bist run, in which all 16 SRAMs run March C- at once
[power]
workload = "test=tap_bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# Each quad counts with power_mw of the quad's own BIST run (signoff/xbar_quad_bist.toml), entered
# by hand because sign-off reads a block's power only from a whole run of that block. Renew it after
# that run. make signoff-bist-top stops while the two differ by more than 1%.
macro_mw.xbar_quad = 41.46
