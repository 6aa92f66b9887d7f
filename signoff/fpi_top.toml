# ------------------------------------------------------------
# fpi_top.toml
# Sign-off configuration of the index top
# ------------------------------------------------------------

include = ["signoff/fpi_top.limits.toml", "signoff/coverage.toml", "signoff/fpi_top_common.toml"]
name    = "fpi_top-$stepping"
design  = "design.json"

[vars]
stepping = "a"

[files]
synth = "build/fpi_top/synth.v"
def   = "build/fpi_top/route.def"
gds   = "build/fpi_top/fpi_top.gds"

[[macro]]
name = "fpi_slice"
lef  = "build/fpi_slice/fpi_slice.lef"
gds  = "build/fpi_slice/fpi_slice.gds"
lib  = { slow = "build/fpi_slice/fpi_slice_SS.lib", typical = "build/fpi_slice/fpi_slice_TT.lib", fast = "build/fpi_slice/fpi_slice_FF.lib" }
