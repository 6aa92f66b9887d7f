# ------------------------------------------------------------
# report.tcl
# Timing, area, threshold and congestion reports of a stage
# ------------------------------------------------------------

# Standard cells, taps included, against the core less the macro footprints
proc area_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  set cells 0
  set by_vt [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Fillers hold no logic
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr by_vt $vt
    }
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - $macro_area}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
                      core_area $core_area utilization [expr {$cell_area / $free_area}] \
                      by_vt $by_vt]
}

proc report_stage {stage} {
  global build_dir level route_report signal_layers

  set summary [open $build_dir/${stage}_summary.rpt w]

  # Area and thresholds
  set figures [area_figures]
  set cells [dict get $figures cells]
  puts $summary [format "%-22s %s" level $level]
  puts $summary [format "%-22s %d" cells $cells]
  puts $summary [format "%-22s %.1f" cell_area_um2 [dict get $figures cell_area]]
  puts $summary [format "%-22s %.1f" macro_area_um2 [dict get $figures macro_area]]
  puts $summary [format "%-22s %.1f" core_area_um2 [dict get $figures core_area]]
  puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * [dict get $figures utilization]}]]
  dict for {vt count} [dict get $figures by_vt] {
    puts $summary [format "%-22s %d (%.1f%%)" "cells_$vt" $count [expr {100.0 * $count / max($cells, 1)}]]
  }

  # Setup at the slow corner, ideal clocks
  estimate_parasitics -placement
  puts $summary [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
  puts $summary [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
  report_timing_files ${stage}

  # Global routing, where the level asks for its overflow
  if {$route_report} {
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -allow_congestion -congestion_report_file $build_dir/${stage}_congestion.rpt
    # Edges over the adjusted capacity, and the tracks they lack in sum
    set congestion [open $build_dir/${stage}_congestion.rpt]
    set text [read $congestion]
    close $congestion
    set edges 0
    set overflow 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
    puts $summary [format "%-22s %d" congested_gcell_edges $edges]
    puts $summary [format "%-22s %d" overflow_tracks $overflow]
    estimate_parasitics -global_routing
    puts $summary [format "%-22s %.1f" wns_global_route_ps [sta::worst_slack -max]]
    puts $summary [format "%-22s %.1f" tns_global_route_ps [sta::total_negative_slack -max]]
    report_timing_files ${stage}_global_route
  }
  close $summary
  puts [read [open $build_dir/${stage}_summary.rpt]]
}

proc report_timing_files {name} {
  global build_dir
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
                -digits 1 > $build_dir/${name}_paths.rpt
  report_checks -path_delay max -group_path_count 200 -format end \
                -digits 1 > $build_dir/${name}_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
                > $build_dir/${name}_electrical.rpt
}

# Setup and hold on extracted wires at every corner, and the router's rule
# violations
proc report_routed {stage} {
  global build_dir level

  # One extraction serves both corners. A failed extraction fails the stage
  # after its database is saved, with the router's report beside it.
  extract_routed $build_dir/$stage.def $build_dir/$stage.spef

  # Port budgets count from the mean clock arrival when the constraints are
  # read. They are read again on the extracted wires, and the extraction once
  # more after them, in sign-off's order.
  read_mode func
  read_spef $build_dir/$stage.spef

  set summary [open $build_dir/${stage}_summary.rpt w]
  set figures [area_figures]
  set cells [dict get $figures cells]
  puts $summary [format "%-22s %s" level $level]
  puts $summary [format "%-22s %d" cells $cells]
  puts $summary [format "%-22s %.1f" cell_area_um2 [dict get $figures cell_area]]
  puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * [dict get $figures utilization]}]]
  dict for {vt count} [dict get $figures by_vt] {
    puts $summary [format "%-22s %d (%.1f%%)" "cells_$vt" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $summary [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
  puts $summary [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
  puts $summary [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
  puts $summary [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]

  # Scan shift, read the same way
  read_mode shift
  read_spef $build_dir/$stage.spef
  puts $summary [format "%-22s %.1f" shift_wns_ps [sta::worst_slack -max]]
  puts $summary [format "%-22s %.1f" shift_tns_ps [sta::total_negative_slack -max]]
  puts $summary [format "%-22s %.1f" shift_hold_wns_ps [sta::worst_slack -min]]
  puts $summary [format "%-22s %.1f" shift_hold_tns_ps [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/${stage}_shift_hold_paths.rpt
  report_checks -path_delay max -group_path_count 20 -digits 1 > $build_dir/${stage}_shift_paths.rpt
  read_mode func
  read_spef $build_dir/$stage.spef

  # Each violation in the router's report opens with its rule name
  set violations unread
  if {[file exists $build_dir/${stage}_drc.rpt]} {
    set violations 0
    set report [open $build_dir/${stage}_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  puts $summary [format "%-22s %s" route_violations $violations]
  close $summary

  report_timing_files $stage
  report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/${stage}_hold_paths.rpt
  report_clock_skew -digits 1 > $build_dir/${stage}_skew.rpt
  puts [read [open $build_dir/${stage}_summary.rpt]]
}
