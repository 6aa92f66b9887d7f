# ------------------------------------------------------------
# fpi_slice_b.toml
# Sign-off configuration of the index slice, B stepping
# ------------------------------------------------------------

include = ["signoff/fpi_slice.limits.toml", "signoff/fpi_slice_common.toml"]
name    = "fpi_slice-$stepping"
design  = "build/stepping_b/fpi_slice.json"

[vars]
stepping = "b"

# The B slice is the A slice after the ECO stage, with the patched RTL's
# synthesis as the netlist that equivalence compares with
[files]
synth = "build/fpi_slice_b/synth.v"
def   = "build/fpi_slice_b/route.def"
gds   = "build/fpi_slice_b/fpi_slice.gds"

# ------------------------------------------------------------
# Frozen against the routed A slice
# ------------------------------------------------------------

# Outline, pins and the clock tree stay as A's. The victim select's new
# registers are sinks of existing clock leaves.
[frozen]
start  = "build/fpi_slice/route.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*u_victim_select.record_*", "*u_victim_select.way_ahead*"]
reason = "the B stepping adds the victim select's record and way-ahead registers on the clock leaves of the bank's pointer"

# At most 300 cells of the slice are added or moved by the ECO, together
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_moved"
max    = 300
