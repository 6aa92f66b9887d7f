# ------------------------------------------------------------
# fpi_slice_common.toml
# Settings that both steppings of the index slice share
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpi_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fpi_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------
# Slice port budgets
# ------------------------------------------------------------

# Links are registered at both ends, so each side keeps 683 ps of the
# 833 ps period for the hop and the top's repeaters. Hold at either end may
# count on 50 ps of the top's register and wire, which the top's timing
# checks.
[[timing.port]]
name     = "req_*"
modes    = ["func"]
input_ns = [0.05, 0.683]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.05, 0.683]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "kick_ready"
modes    = ["func"]
input_ns = [0.05, 0.5]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "kick_valid"
modes     = ["func"]
output_ns = [0.05, 0.683]
load_ff   = 4.0

[[timing.port]]
name      = "kick_data*"
modes     = ["func"]
output_ns = [0.05, 0.683]
load_ff   = 4.0

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
output_ns = [0.05, 0.683]
load_ff   = 4.0

# Strap and test pins are static in function
[[timing.port]]
name     = "slice_id*"
input_ns = [0.0, 0.1]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Every other port in scan shift; link inputs arrive at least 50 ps after
# the clock here too, from a top register through the top's wire
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.05, 4.0]
output_ns = [0.05, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# The layout swaps in scan flops and stitches the chains after the
# floorplan, so the synthesized netlist has neither
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; function holds scan_en and test_mode low"

# ------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req_data[0]", "req_data[77]", "req_data[78]", "req_data[79]", "test_mode"]
reason = "bucket bits 2:0 name the slice, which the crossbar has already used, bit 0 is the reserved bit, and test_mode only matters at the top's reset synchronizers"
