# ------------------------------------------------------------
# fpi_top.limits.toml
# Fingerprint index top limits from the specification
# ------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the top's planned 34,000 cells of its own
cells = 68000

# Static drop, 3% per rail in total: 1.0% in the top, 2.0% in the slice
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Main clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# APB clock, functional
[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Every clock, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Stream in, from the adjacent DMA
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Results, to the adjacent DMA
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# APB, on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Scan ports, in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Clock pins, from the chip's clock generator
[[timing.port]]
name   = "*clk"
driver = "BUFx4_ASAP7_75t_R"

# Index rate at 90% occupancy, from the workload run
[[goal]]
figure = "bench_cycles_per_fingerprint"
max    = 32

# Outline frozen at RTL freeze: 784 x 392 um, two rows of four slices
[[goal]]
figure = "die_area_um2"
max    = 307330
