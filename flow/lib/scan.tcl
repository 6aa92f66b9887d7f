# ------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

# Each DFFHQN becomes the SDFH of its drive and threshold in place, with SE on
# scan_en. SI takes the flop's own D until the chains are stitched, so the
# swapped design keeps its function at every step.
proc swap_scan_flops {pairs exclude} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  array set twin $pairs
  set scan_enable [port_net scan_en]

  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }

    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient   [$inst getOrient]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets D]
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops, left $kept off the chains"
  return $swapped
}

# ------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. It goes to
# scan_en, so that shift clocks every flop behind a gate, and a tie cell left
# without loads is removed.
proc join_gate_test_enables {gate_pattern} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]

  set joined 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    if {$net ne "NULL"} {
      $test_enable disconnect
      lappend old_nets $net
    }
    $test_enable connect $scan_enable
    incr joined
  }

  set removed 0
  foreach net [lsort -unique $old_nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $joined clock gate test enables joined to scan_en, $removed tie cells removed"
  return $joined
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

# Flops in rows of the given band height, from the port edge (north or
# south) away from it, east to west and back, so that each chain is short,
# starts near its scan input and keeps neighbours together
proc order_by_location {flops band edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    if {$edge eq "north"} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  # Tcl's sort is stable, so the second sort keeps the order within a row
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Runs away from the port edge through the east half of the flops and back
# through the west half, so that both ends of the chain lie at the ports
proc order_there_and_back {flops band edge} {
  lassign [split_by_x $flops 2] east west
  return [concat [order_by_location $east $band $edge] \
                 [lreverse [order_by_location $west $band $edge]]]
}

# Splits flops into vertical strips of equal count, east first
proc split_by_x {flops count} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  set sorted [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    lappend strips [lrange $sorted [expr {$i * $total / $count}] \
                               [expr {($i + 1) * $total / $count - 1}]]
  }
  return $strips
}

# A chain must not end on a synchronizer's first stage, where the scan output
# would show a metastable value: such a flop moves one place up.
proc keep_sync_inside {flops} {
  set last [expr {[llength $flops] - 1}]
  if {$last > 0 && [string match *sync.stage1* [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last \
                 [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
  }
  return $flops
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Joins the flops in order from the head net and returns the last output
proc chain_flops {flops head} {
  set previous $head
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }
  return $previous
}

# Drops what drives a port's net today (the tie of an unstitched output)
# and puts the port on the given net
proc move_output_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old   [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      set signals 0
      foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
          incr signals
        }
      }
      if {$signals == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# The flops in order from the end nearer the pin
proc nearer_end_first {flops pin} {
  if {[llength $flops] < 2} {
    return $flops
  }
  lassign [$pin getAvgXY] found px py
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [[lindex $flops 0] getLocation] fx fy
  lassign [[lindex $flops end] getLocation] lx ly
  if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
    return [lreverse $flops]
  }
  return $flops
}

# A lockup latch, open while the clock is low, holds the block's last scan bit
# for half a cycle so that the top's first flop cannot race it. It stands
# beside that flop, since the block's output has the long wire.
proc add_lockup_latch {name data clock_net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $output
}

# Chains 0 to n-1 share out the scan flops by location. Without blocks each
# chain takes a vertical strip, there and back. With blocks, chain k first runs through chain
# (k mod b) of block k/b, whose scan input the RTL already joins to the port,
# then through a lockup latch into its top segment, a run of rows. Flops of
# the apart clock form the last chain alone.
proc stitch_scan_chains {chains band edge blocks block_chains apart_clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set apart {}
  if {$apart_clock ne ""} {
    foreach register [all_registers -clock [get_clocks $apart_clock] -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend apart $inst
      }
    }
    set flops [lmap flop $flops {expr {$flop in $apart ? [continue] : $flop}}]
  }

  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $blocks} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set block_insts [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]

  set shared [expr {$apart_clock ne "" ? $chains - 1 : $chains}]
  if {[llength $block_insts] > 0} {
    set ordered  [order_by_location $flops $band $edge]
    set count    [llength $ordered]
    set segments {}
    for {set chain 0} {$chain < $shared} {incr chain} {
      lappend segments [lrange $ordered [expr {$chain * $count / $shared}] \
                                        [expr {($chain + 1) * $count / $shared - 1}]]
    }
  } else {
    set segments [lmap strip [split_by_x $flops $shared] {
      order_there_and_back $strip $band $edge}]
  }

  for {set chain 0} {$chain < $shared} {incr chain} {
    set segment [lindex $segments $chain]
    set head [port_net "scan_in\[$chain\]"]
    if {[llength $block_insts] > 0} {
      set owner [lindex $block_insts [expr {$chain / $block_chains}]]
      set bit   [expr {$chain % $block_chains}]
      set block_pin [$owner findITerm "scan_out\[$bit\]"]
      # The segment starts at its end nearer the block's scan output: the
      # lockup latch passes the bit to the first flop in half a cycle, so
      # the long wire lies before it
      set segment [keep_sync_inside [nearer_end_first $segment $block_pin]]
      set block_out [net_of $block_pin "[$owner getName]_scan_out_$bit"]
      set first [lindex $segment 0]
      set head [add_lockup_latch "scan_lockup_$chain" $block_out \
                  [[$first findITerm CLK] getNet] [$first getLocation]]
    }
    if {[llength $block_insts] == 0} {
      set segment [keep_sync_inside $segment]
    }
    move_output_port "scan_out\[$chain\]" [chain_flops $segment $head]
    puts "scan: chain $chain has [llength $segment] flops"
  }

  if {$apart_clock ne ""} {
    set chain [expr {$chains - 1}]
    set segment [keep_sync_inside [order_by_location $apart $band $edge]]
    set tail [chain_flops $segment [port_net "scan_in\[$chain\]"]]
    move_output_port "scan_out\[$chain\]" $tail
    puts "scan: chain $chain has [llength $segment] $apart_clock flops"
  }
}
