# ------------------------------------------------------------
# fpi_slice.toml
# Sign-off configuration of the index slice
# ------------------------------------------------------------

include = ["signoff/fpi_slice.limits.toml", "signoff/fpi_slice_common.toml"]
name    = "fpi_slice-$stepping"
design  = "designs/fpi_slice.json"

[vars]
stepping = "a"

[files]
synth = "build/fpi_slice/synth.v"
def   = "build/fpi_slice/route.def"
gds   = "build/fpi_slice/fpi_slice.gds"

