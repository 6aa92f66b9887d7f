# ------------------------------------------------------------
# run_route.tcl
# Routing stage: global route, repair, detailed route, fill
# ------------------------------------------------------------

set design_source cts
source flow/lib/read_design.tcl
source flow/lib/report.tcl
source flow/lib/trim_hold.tcl

set ::clock_tree_built 1
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
read_mode func
trim_hold_buffers $hold_margin {func shift}
detailed_placement
check_placement
global_route -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt

repair_antennas

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt \
               -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer [lindex [split $signal_layers -] 1] \
               -verbose 1
run_hook route

# Setup is repaired past zero by this much on sign-off's extraction, and
# slew and capacitance too where the level asks for it
if {![info exists close_setup_margin]} {
  set close_setup_margin 3
}
if {![info exists close_repair_design]} {
  set close_repair_design 0
}
source flow/lib/close_timing.tcl
if {[info exists edge_via_master]} {
  source flow/lib/edge_vias.tcl
}

# A copy before fill, to go on from by hand after a failure in a later step
write_db $build_dir/route_unfilled.odb

# ------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement

source flow/lib/save.tcl
save_stage route
write_verilog $build_dir/final.v
report_routed route
