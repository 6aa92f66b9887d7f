# ------------------------------------------------------------
# run_abstract.tcl
# Slice abstract and the timing view of one corner
# ------------------------------------------------------------

# One corner a session, from constraints without driving cells: a driver on
# the clock port would count into every arc of the view.
set design_source $::env(FLOW_VIEW_STAGE)
source flow/lib/read_design.tcl
set corner $::env(FLOW_CORNER)

# With a built tree the view carries its insertion delay
if {$design_source ne "place"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

run_hook view

# The timer sees an extraction only once it is read back as SPEF. A view
# written without it carried no wire inside the slice: its clock tree read
# 55 ps short at FF, which hid hold misses at the top.
if {$design_source eq "route"} {
  extract_routed $build_dir/route.def $build_dir/view_$corner.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# The bloated obstructions reach 23 nm past the outline, where the top's
# wires and rails along the slice edges then read as shorts. They are cut back
# to the outline.
proc clip_obstructions {lef_file width height} {
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lef_file w]
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set x1 [expr {max($x1, 0.0)}]
      set y1 [expr {max($y1, 0.0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 $y1 $x2 $y2 $tail]
    }
    puts $out $line
  }
  close $out
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  clip_obstructions $build_dir/$level.lef [expr {[$die xMax] / double($dbu)}] \
                    [expr {[$die yMax] / double($dbu)}]
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
