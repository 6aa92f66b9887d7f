# ------------------------------------------------------------
# fpi_top_b.toml
# Sign-off configuration of the index top, B stepping
# ------------------------------------------------------------

include = ["signoff/fpi_top.limits.toml", "signoff/coverage.toml", "signoff/fpi_top_common.toml"]
name    = "fpi_top-$stepping"
design  = "build/stepping_b/fpi_top.json"

[vars]
stepping = "b"

# The top's layout is A's, read from the same DEF, so there is nothing to
# freeze against it. Only the slice inside it is B's.
[files]
synth = "build/fpi_top/synth.v"
def   = "build/fpi_top/route.def"
gds   = "build/fpi_top_b/fpi_top.gds"

[[macro]]
name = "fpi_slice"
lef  = "build/fpi_slice_b/fpi_slice.lef"
gds  = "build/fpi_slice_b/fpi_slice.gds"
lib  = { slow = "build/fpi_slice_b/fpi_slice_SS.lib", typical = "build/fpi_slice_b/fpi_slice_TT.lib", fast = "build/fpi_slice_b/fpi_slice_FF.lib" }
