# ------------------------------------------------------------
# close_timing.tcl
# Last setup and hold repair on sign-off's extraction
# ------------------------------------------------------------

# The routed repair reads the layout tool's own extraction, which sees long
# links faster than sign-off does. This round reads sign-off's extraction of
# the routed DEF, repairs what is still short, and routes the changed nets
# again.
set block [ord::get_db_block]

write_def $build_dir/close_start.def
extract_routed $build_dir/close_start.def $build_dir/close_start.spef

array set master_before {}
array set nets_before {}
foreach inst [$block getInsts] {
  set master_before($inst) [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set nets_before([$inst getName]) $nets
}

# Hold buffers that a path missing setup on these wires does not need go
# first, then setup and hold are repaired
global_route -start_incremental -allow_congestion
trim_hold_buffers $hold_margin {func shift}
if {$close_repair_design} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  # test_mode is held by case analysis in both modes, so the timer gives its
  # tree no slew and repair passes it by, while sign-off's electrical check
  # still holds it to the limit (two of its repeaters on top_route_16 drove
  # 0.34 ns). It is freed for one more repair of slew and load.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_mode func
}
repair_timing -setup -setup_margin $close_setup_margin
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func
detailed_placement
check_placement

set changed {}
array set present {}
foreach inst [$block getInsts] {
  set present([$inst getName]) 1
}
foreach name [array names nets_before] {
  if {![info exists present($name)]} {
    lappend changed {*}$nets_before($name)
  }
}
foreach inst [$block getInsts] {
  if {[info exists master_before($inst)] && $master_before($inst) eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "closing: $rerouted nets routed again"
global_route -end_incremental -allow_congestion \
             -congestion_report_file $build_dir/route_congestion.rpt
detailed_route -output_drc $build_dir/route_drc.rpt \
               -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer [lindex [split $signal_layers -] 1] \
               -verbose 1
