# ------------------------------------------------------------
# edge_vias.tcl
# Vias kept clear of the hardened blocks' edges
# ------------------------------------------------------------

# A block's rails and their via stacks reach half a rail past its outline,
# which its abstract does not show. On the last M2 track below a slice a
# via of the top broke the cut spacing rule against them (V2.S.2 in
# sign-off's deck). Nets with a via in a band along the blocks' edges are
# routed again with the band blocked on the via layers' lower metals.
proc edge_via_nets {def_file} {
  global edge_via_master edge_via_band edge_via_cuts
  set found [exec python3 scripts/edge_via_nets.py $def_file --master $edge_via_master \
                 --band $edge_via_band --vias [join $edge_via_cuts ,] --lef {*}$::env(FLOW_LEF)]
  return [split [string trim $found] "\n"]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

write_def $build_dir/edge_check.def
set names [edge_via_nets $build_dir/edge_check.def]
puts "edge vias: [llength $names] nets routed again"

if {[llength $names] > 0} {
  set band [expr {round($edge_via_band * $dbu)}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $edge_via_master} {
      continue
    }
    set box [$inst getBBox]
    foreach name $edge_via_layers {
      set layer [$tech findLayer $name]
      lappend blockages [odb::dbObstruction_create $block $layer [$box xMin] \
                             [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
      lappend blockages [odb::dbObstruction_create $block $layer [$box xMin] \
                             [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
    }
  }

  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion \
               -congestion_report_file $build_dir/route_congestion.rpt
  detailed_route -output_drc $build_dir/route_drc.rpt \
                 -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                 -top_routing_layer [lindex [split $signal_layers -] 1] \
                 -verbose 1

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  write_def $build_dir/edge_check.def
  set left [edge_via_nets $build_dir/edge_check.def]
  if {[llength $left] > 0} {
    error "edge vias: still on [llength $left] nets: [lrange $left 0 9]"
  }
}
file delete $build_dir/edge_check.def
