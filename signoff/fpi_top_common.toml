# ------------------------------------------------------------
# fpi_top_common.toml
# Settings that both steppings of the index top share
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fpi_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fpi_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------

# Scan pins are static in function
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Resets are asynchronous and bounded by set_max_delay
[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Functional ports keep their budgets in scan shift
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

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
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch, open while the clock is low, where each top chain leaves a slice"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tkeep[0]"]
reason = "tkeep is nonzero and contiguous from lane 0, so lane 0 is always kept and its bit carries nothing"

# ------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------

# Each reset enters through its own two-stage synchronizer on its clock,
# which times its assertion as well as its release (specification, section 6)
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.stage1"]
modes  = ["func"]
reason = "rst_n is asynchronous and reaches only the first stage of its synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1"]
modes  = ["func"]
reason = "presetn is asynchronous and reaches only the first stage of its synchronizer on pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_clk_reset_sync.stage1"]
modes  = ["func"]
reason = "presetn also resets the clk half of the register handshake, through a synchronizer of its own on clk"

# The register handshake: the request into clk, the acknowledge and the
# index's ready flag into pclk, each through two stages
[[crossing]]
scheme = "synchroniser"
from   = ["index_ready", "u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "single-bit levels of the four-phase register handshake and the ready status, each into a two-stage synchronizer"

# Request and response fields are held while the handshake runs
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_index", "u_apb_regs.request_write", "u_apb_regs.request_data"]
reason = "request fields are written before the request rises and held until its acknowledge is seen; clk reads them only while the synchronized request is high, and keeps a write's fields in registers of its own for the write after the sweep"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "response fields are written only at the edge where the acknowledge rises, and the acknowledge, which rst_n leaves alone, falls only after the request has fallen; pclk reads them only while the synchronized acknowledge is high"

# In shift, test_mode routes both resets past their synchronizers, so the
# tester drives every reset flop directly; the resets are held inactive
# while the chains shift
[[crossing]]
scheme = "other"
from   = ["presetn", "rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers for scan; the tester holds both resets inactive during shift"
