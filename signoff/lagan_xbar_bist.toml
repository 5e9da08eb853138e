# Lagan-XBAR top level in memory BIST: the second power workload

include = "signoff/lagan_xbar.toml"
name = "lagan_xbar_bist"

# Activity of the tap_bist run, in which all 16 SRAMs run March C- at once
[power]
workload = "test=tap_bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
