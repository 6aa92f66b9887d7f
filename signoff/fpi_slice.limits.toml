# ------------------------------------------------------------
# fpi_slice.limits.toml
# Index slice limits from the specification
# ------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the slice's planned 35,000 cells
cells = 70000

# Static drop, 3% per rail in total: 2.0% in the slice, 1.0% in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power
[power]
macro_mw.fakeram_256x64 = 1.5

# Main clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# Main clock, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline frozen at RTL freeze, from the routed slice at 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 20303
