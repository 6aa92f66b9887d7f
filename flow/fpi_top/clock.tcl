# ------------------------------------------------------------
# clock.tcl
# Clock trunk and trees of the index top
# ------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Trunk points
# ------------------------------------------------------------

# The trunk runs from the clk pin at the south-west corner up the west
# column to the central channel, where the tree starts. The tree builder
# sets its upper levels where the sinks balance, whatever its root: a trunk
# leg east along the channel to the middle of the die only made the tree
# come back west, and put the slice pins 250 ps later at SS.
set north_bottom 1e9
set south_top    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set channel_y [expr {($north_bottom + $south_top) / 2}]

set trunk_points [list [list $trunk_column_x $trunk_start_y]]
for {set y $trunk_step} {$y < $channel_y} {set y [expr {$y + $trunk_step}]} {
  lappend trunk_points [list $trunk_column_x $y]
}
lappend trunk_points [list $trunk_column_x $channel_y]

# ------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------

# Every sink of the clock port moves to the trunk's last net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set master [[ord::get_db] findMaster $trunk_buffer]

set driver_net $clock_net
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net
  incr index
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $driver_net
}
puts "clock trunk: $index buffers to [format "%.1f %.1f" $trunk_column_x $channel_y] um"
detailed_placement

# ------------------------------------------------------------
# Trees
# ------------------------------------------------------------

# The tree below the trunk balances the slices' own insertion delay, from
# their timing views, against the top's registers. pclk's flops lie near
# its pin.
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [list [$driver_net getName] [$pclk_net getName]] \
                     -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -sink_clustering_enable \
                     -sink_clustering_size $clock_cluster_size \
                     -sink_clustering_max_diameter $clock_cluster_diameter \
                     -balance_levels

# ------------------------------------------------------------
# Slice branches
# ------------------------------------------------------------

# The tree builder pads the branches to the south row's clock pins about
# 100 ps later than the north row's, past the top's registers. Each slice
# pin is brought to the top's mean register arrival less the slice's own
# insertion: a late one loses buffers from the chain that serves it alone,
# an early one gets buffers in front of it.

# The slice's view gives its insertion from the clock pin at SS
proc slice_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> values]} {
    error "no max_clock_tree_path in $liberty"
  }
  set values [split $values ,]
  return [expr {([lindex $values 0] + [lindex $values 1] + [lindex $values 2] + [lindex $values 3]) / 4.0}]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A buffer in a chain that serves one slice pin alone is taken out, so that
# its input net drives the chain's next cell
proc remove_chain_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# A buffer beside the slice pin takes the pin off its net
proc add_pin_buffer {iterm master_name index} {
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set name  [$inst getName]_clock_pad_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# A sink later than its target by more than the tolerance, and not mended by
# taking buffers out of a chain of its own, is driven instead through a new
# buffer beside it from an earlier net of the tree. The nearby nets that
# arrive early enough are tried, nearest first, and the one that brings the
# sink closest to its target stays.
proc graft_sink {iterm pin target tolerance buffer_master reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$iterm getInst]
  lassign [$iterm getAvgXY] found sink_x sink_y

  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$iterm getNet]} {
      continue
    }
    # A graft would load the east leg and make its slices late
    if {[string match clock_leg_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    if {$arrival eq "" || $arrival > $target - 15 || $arrival < $target - 120} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
    if {$distance < $reach} {
      lappend candidates [list $distance $net]
    }
  }

  set old_net [$iterm getNet]
  set best_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
  set best_net $old_net
  set name [$inst getName]_clock_graft
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set graft_net [odb::dbNet_create $block ${name}_net]
  $graft_net setSigType CLOCK
  $buffer setLocation $sink_x $sink_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $graft_net
  $iterm disconnect
  $iterm connect $graft_net

  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }

  [$buffer findITerm A] disconnect
  if {$best_net eq $old_net} {
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $graft_net
    estimate_parasitics -placement
    return 0
  }
  [$buffer findITerm A] connect $best_net
  estimate_parasitics -placement
  puts [format "%s: grafted onto %s, %.1f ps" [get_full_name $pin] [$best_net getName] \
          [get_property $pin arrival_max_rise]]
  return 1
}

proc exclusive_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads != 1 || [$driver findITerm A] eq "NULL"} break
    if {![string match clkbuf_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Mean arrival of the top's own registers of clk
proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match u_slice_* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register of clk has an arrival"
  }
  return [expr {$total / $count}]
}

proc trim_slice_branches {slice_master liberty tolerance pad_buffer} {
  set block [ord::get_db_block]
  set inside [slice_insertion $liberty]
  estimate_parasitics -placement

  set mean [top_register_mean]
  set target [expr {$mean - $inside}]
  puts [format "slice clock pins: target %.1f ps (registers %.1f ps, slice insertion %.1f ps)" $target $mean $inside]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices $inst
    }
  }
  # The leg's slices keep the leg. Its estimate prices the wires as M5's,
  # while the router takes them up to M6 and M7, so a graft chosen on the
  # estimate would put them later.
  foreach inst $slices {
    if {[lsearch -exact $::clock_leg_slices [$inst getName]] >= 0} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set pin [$inst getName]/clk
    set removed 0
    while {[pin_arrival $pin] > $target + $tolerance} {
      set chain [exclusive_chain $clock_pin]
      if {[llength $chain] < 2} break
      remove_chain_buffer [lindex $chain 1]
      incr removed
      estimate_parasitics -placement
    }
    if {[pin_arrival $pin] > $target + $tolerance} {
      graft_sink $clock_pin [get_pins $pin] $target $tolerance $pad_buffer $::slice_graft_reach
    }
    set added 0
    while {[pin_arrival $pin] < $target - $tolerance && $added < 6} {
      add_pin_buffer $clock_pin $pad_buffer $added
      incr added
      estimate_parasitics -placement
    }
    puts [format "%s: %.1f ps, %d buffers taken out, %d added" $pin [pin_arrival $pin] $removed $added]
  }

  # A lone register far from the others, such as a slice's reset stage in
  # its band, gets a padded branch of its own: one later than the mean by
  # more than the tolerance loses buffers from it
  set trimmed 0
  set grafted 0
  set still_late {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice_* $name]} continue
    while {[get_property $pin arrival_max_rise] > $mean + $tolerance} {
      set chain [exclusive_chain [[ord::get_db_block] findITerm $name]]
      if {[llength $chain] < 2} break
      remove_chain_buffer [lindex $chain 1]
      incr trimmed
      estimate_parasitics -placement
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $mean + 3 * $tolerance} {
      lappend still_late [list $arrival $name $pin]
    }
  }

  # The latest of those still late are grafted, at most sixteen
  foreach entry [lrange [lsort -real -decreasing -index 0 $still_late] 0 15] {
    lassign $entry arrival name pin
    set iterm [[ord::get_db_block] findITerm $name]
    incr grafted [graft_sink $iterm $pin $mean $tolerance $pad_buffer $::register_graft_reach]
  }
  puts "late registers: $trimmed buffers taken out, $grafted grafted"
  detailed_placement
}

set ::clock_tree_built 1
read_mode func
set slice_view [lsearch -inline -glob $::env(FLOW_LIBERTY_SS) *${slice_master}_SS.lib]

# ------------------------------------------------------------
# East leg
# ------------------------------------------------------------

# The east slices' pins lie 700 um from the trunk's head, and the tree
# reached them through eight of its own levels about 100 ps after the
# other slices. They are taken off the tree and fed by a leg of large
# buffers from the trunk's head along the channel. The leg is built after
# the tree, so the tree builder never sees it.
set leg_pins {}
foreach name $clock_leg_slices {
  lappend leg_pins [[$block findInst $name] findITerm clk]
}

# Tree buffers left without loads go, back to the first one with others
foreach iterm $leg_pins {
  set net [$iterm getNet]
  $iterm disconnect
  while {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set leg_end_x 0
foreach iterm $leg_pins {
  lassign [$iterm getAvgXY] found x y
  set leg_end_x [expr {max($leg_end_x, $x / double($dbu))}]
}
set leg_points [list $trunk_column_x]
for {set x [expr {$trunk_column_x + $clock_leg_step}]} {$x < $leg_end_x - 0.5 * $clock_leg_step} {set x [expr {$x + $clock_leg_step}]} {
  lappend leg_points $x
}
lappend leg_points [expr {$leg_end_x - 2.0}]

create_ndr -name clock_leg_rule -spacing $clock_leg_spacing
# The leg's head sits beside the trunk's last buffer and shares its input,
# so that the leg's wire adds no load to the tree's root
set master [[ord::get_db] findMaster $clock_leg_buffer]
set leg_net [[[$block findInst clock_trunk_[expr {[llength $trunk_points] - 1}]] findITerm A] getNet]
set index 0
foreach x $leg_points {
  set buffer [odb::dbInst_create $block $master clock_leg_$index]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($channel_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_leg_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leg_net
  [$buffer findITerm Y] connect $net
  if {$index > 0} {
    assign_ndr -ndr clock_leg_rule -net [$leg_net getName]
  }
  set leg_net $net
  incr index
}
foreach iterm $leg_pins {
  $iterm connect $leg_net
}
detailed_placement
estimate_parasitics -placement
foreach iterm $leg_pins {
  set name [[$iterm getInst] getName]/clk
  puts [format "clock leg: %d buffers to %s, %.1f ps" $index $name [get_property [get_pins $name] arrival_max_rise]]
}

# The leg cannot come earlier, so the tree's root waits for it instead.
# Buffers go in front of the trunk's last buffer, after the leg's tap, until
# the slices' target is within the tolerance of the leg's arrival.
set trunk_last [$block findInst clock_trunk_[expr {[llength $trunk_points] - 1}]]
lassign [$trunk_last getLocation] wait_x wait_y
set master [[ord::get_db] findMaster $slice_pad_buffer]
set leg_arrival [get_property [get_pins [lindex $clock_leg_slices 0]/clk] arrival_max_rise]
set inside [slice_insertion $slice_view]
set wait 0
while {[top_register_mean] - $inside < $leg_arrival - $slice_pin_tolerance && $wait < 8} {
  set input [$trunk_last findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master clock_wait_$wait]
  $buffer setLocation $wait_x $wait_y
  $buffer setPlacementStatus PLACED
  set wait_net [odb::dbNet_create $block clock_wait_net_$wait]
  $wait_net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wait_net
  $input connect $wait_net
  incr wait
  estimate_parasitics -placement
}
if {$wait == 8} {
  puts "clock root: stopped at 8 buffers, the slice target still short of the leg"
}
puts [format "clock root: %d buffers in front, slice target %.1f ps" $wait [expr {[top_register_mean] - $inside}]]

# Where the tree comes out later than the leg, the leg waits instead, with
# buffers in front of its head
set leg_head [$block findInst clock_leg_0]
lassign [$leg_head getLocation] wait_x wait_y
set leg_wait 0
while {[get_property [get_pins [lindex $clock_leg_slices 0]/clk] arrival_max_rise] <
       [top_register_mean] - $inside - $slice_pin_tolerance && $leg_wait < 8} {
  set input [$leg_head findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master clock_leg_wait_$leg_wait]
  $buffer setLocation $wait_x $wait_y
  $buffer setPlacementStatus PLACED
  set wait_net [odb::dbNet_create $block clock_leg_wait_net_$leg_wait]
  $wait_net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wait_net
  $input connect $wait_net
  incr leg_wait
  estimate_parasitics -placement
}
puts [format "clock leg: %d buffers in front, %.1f ps" $leg_wait \
          [get_property [get_pins [lindex $clock_leg_slices 0]/clk] arrival_max_rise]]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------
# Slice trims
# ------------------------------------------------------------

trim_slice_branches $slice_master $slice_view $slice_pin_tolerance $slice_pad_buffer
