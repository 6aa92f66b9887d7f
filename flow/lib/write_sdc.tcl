# ------------------------------------------------------------
# write_sdc.tcl
# Constraints of each mode as plain SDC, for hand-off
# ------------------------------------------------------------

set design_source route
set build_dir $::env(FLOW_BUILD)
source flow/lib/read_design.tcl

set ::clock_tree_built 1
foreach mode {func shift} {
  read_mode $mode
  write_sdc $::env(FLOW_HANDOFF)/$::env(FLOW_LEVEL)_$mode.sdc
}
