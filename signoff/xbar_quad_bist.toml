# Lagan-XBAR quad partition in memory BIST

include = "signoff/xbar_quad.toml"
name = "xbar_quad_bist"

# Activity of the tap_bist run while all 16 SRAMs run March C-. Power is that of the bench's
# instance u_quad0, which stands for all four, since the BIST controller drives every quad alike.
[power]
workload = "test=tap_bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
