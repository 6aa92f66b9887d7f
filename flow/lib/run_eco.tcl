# ------------------------------------------------------------
# run_eco.tcl
# ECO stage: a logic patch built into a routed level
# ------------------------------------------------------------

set design_source base
source flow/lib/read_design.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]

# Patch: eco_registers, eco_cells, eco_kept_nets
source $::env(FLOW_ECO_PATCH)
source flow/$level/eco.tcl

# ------------------------------------------------------------
# Registers by name
# ------------------------------------------------------------

# Cell names carry synthesis's kind after the register name, and the
# database escapes the brackets of flattened names
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_\w+_$} $name -> name]} {
    set register($name) $inst
  }
}

set changed_nets {}
set added_insts  {}

# Nets are noted by name, since repair may remove some of them
proc note_net {net} {
  lappend ::changed_nets [$net getName]
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
    note_net $net
  }
  return $net
}

# A patch net: a register's output, a port, a kept net or a net of the patch
proc patch_net {reference} {
  global block register
  lassign $reference kind name pin
  switch $kind {
    register {
      if {![info exists register($name)]} {
        error "the patch reads register $name, which the database lacks"
      }
      return [output_net $register($name) $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "the patch reads port $name, which the database lacks"
      }
      return [$bterm getNet]
    }
    net {
      # A kept net of the patch is built anew, and the level's script moves
      # the loads of the old one to it
      global kept_new
      if {![info exists kept_new($name)]} {
        set kept_new($name) [odb::dbNet_create $block eco_kept_[array size kept_new]]
      }
      return $kept_new($name)
    }
    internal {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "unknown patch net $reference"
}

# ------------------------------------------------------------
# Edit
# ------------------------------------------------------------

array set kept_new {}
eco_prepare

remove_fillers
global_route -start_incremental -allow_congestion

# New registers take the scan twin of their synthesized cell, and the clock
# leaf and scan enable branch of their unit's anchor register
array set twin $scan_swap
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell_name master d_net
  if {[info exists register($name)]} {
    continue
  }
  if {![info exists twin($master)]} {
    error "no scan twin of $master for $name"
  }
  set anchor [eco_anchor $name]
  set db_name [string map {[ \\[ ] \\]} $cell_name]
  set flop [odb::dbInst_create $block [$db findMaster $twin($master)] $db_name]
  [$flop findITerm CLK] connect [note_net [[$anchor findITerm CLK] getNet]]
  [$flop findITerm SE] connect [note_net [[$anchor findITerm SE] getNet]]
  $flop setLocation {*}[$anchor getLocation]
  $flop setPlacementStatus PLACED
  set register($name) $flop
  lappend new_registers $flop
  lappend added_insts $flop
}

# Cells of the patch
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  lappend added_insts $inst
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    set iterm [$inst findITerm $pin]
    $iterm connect [note_net $net]
  }
}

# Every changed register takes the patch's data input
foreach entry $eco_registers {
  lassign $entry name cell_name master d_net
  set d_pin [$register($name) findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    note_net $old
    $d_pin disconnect
  }
  $d_pin connect [note_net [patch_net $d_net]]
}

eco_rewire
set added_names [lmap inst $added_insts {$inst getName}]

# ------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------

# Cells whose outputs no longer reach a load or a port go, until none is left
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_loads $net]} {
        set dead 0
        break
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        note_net $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
set removed_patch [llength [lmap name $removed {expr {$name in $added_names ? $name : [continue]}}]]

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

eco_stitch $new_registers

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# Each new cell starts at the anchor of the patch register nearest to it in
# the netlist, so that a unit's patch stays together, and only new cells move
# when the rows are legalised
set live_added {}
array set is_added {}
foreach inst $added_insts name $added_names {
  if {$name ni $removed} {
    lappend live_added $inst
    set is_added($inst) 1
  }
}

array set anchor_of {}
set front {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst $register($name)
  set anchor_of($inst) [eco_anchor $name]
  lappend front $inst
}
while {[llength $front] > 0} {
  set next_front {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[info exists is_added($other_inst)] && ![info exists anchor_of($other_inst)]} {
          set anchor_of($other_inst) $anchor_of($inst)
          lappend next_front $other_inst
        }
      }
    }
  }
  set front $next_front
}
foreach inst $live_added {
  if {![info exists anchor_of($inst)]} {
    error "no patch register reaches [$inst getName]"
  }
  $inst setLocation {*}[$anchor_of($inst) getLocation]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_added($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------
# Source buffers
# ------------------------------------------------------------

# A register far from the patch drives the patch's loads through a buffer
# beside it, so that the register sees a short stub and the buffer the long
# wire. With the patch's cells free to change threshold, a reach of 50 um
# meets timing with 24 buffers, where 40 um took 44 and broke the budget of
# 300 added cells.
set eco_source_buffer BUFx4_ASAP7_75t_R
set eco_source_reach  50
set source_buffers 0
set buffer_master [$db findMaster $eco_source_buffer]
set sources {}
foreach entry $eco_cells {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "register"} {
      lappend sources [lrange $reference 1 2]
    }
  }
}
foreach source [lsort -unique $sources] {
  lassign $source name pin
  set flop $register($name)
  if {[info exists is_added($flop)]} {
    continue
  }
  set net [output_net $flop $pin]
  lassign [$flop getLocation] flop_x flop_y
  set patch_loads {}
  set far 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists is_added($inst)] && [$iterm isInputSignal]} {
      lappend patch_loads $iterm
      lassign [$inst getLocation] x y
      if {abs($x - $flop_x) + abs($y - $flop_y) > $eco_source_reach * [$block getDbUnitsPerMicron]} {
        set far 1
      }
    }
  }
  if {!$far} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_source_buffer_$source_buffers]
  set buffered [odb::dbNet_create $block eco_source_net_$source_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $patch_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation $flop_x $flop_y
  $buffer setPlacementStatus PLACED
  set is_added($buffer) 1
  lappend live_added $buffer
  note_net $net
  note_net $buffered
  incr source_buffers
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_added($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $source_buffers registers drive the patch through a buffer"

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# The patch's cells come with the sizes of their own synthesis. Setup is
# repaired on estimated wires past the floor, and hold where it misses. Only
# cells that repair adds or resizes move.
set ::eco_setup_floor 0
array set added_name {}
foreach inst $live_added {
  set added_name([$inst getName]) 1
}
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set master_before($inst) [[$inst getMaster] getName]
  set place_before($inst) [$inst getLocation]
}

# Repair may change only the patch's own cells
set untouchable {}
foreach inst [$block getInsts] {
  if {![info exists is_added($inst)] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}
estimate_parasitics -placement
run_hook eco_repair
foreach inst $untouchable {
  $inst setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists master_before($inst)] && $master_before($inst) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set repaired {}
set moved 0
foreach inst [$block getInsts] {
  if {![info exists master_before($inst)]} {
    lappend repaired $inst
    set added_name([$inst getName]) 1
    continue
  }
  if {$master_before($inst) ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
  if {![info exists is_added($inst)] && $place_before($inst) ne [$inst getLocation]} {
    incr moved
  }
}
set live_added {}
foreach inst [$block getInsts] {
  if {[info exists added_name([$inst getName])]} {
    lappend live_added $inst
  }
}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      note_net $net
    }
  }
}
global_connect

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# Nets left without pins go, and every other changed net is routed anew
set touched {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $net
}
global_route -end_incremental -allow_congestion \
             -congestion_report_file $build_dir/route_congestion.rpt

detailed_route -output_drc $build_dir/route_drc.rpt \
               -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer [lindex [split $signal_layers -] 1] \
               -verbose 1

filler_placement $fill_masters
global_connect
check_placement

# ------------------------------------------------------------
# Record
# ------------------------------------------------------------

set record [open $build_dir/eco_cells.rpt w]
puts $record "added      [llength $live_added]"
puts $record "removed    [expr {[llength $removed] - $removed_patch}]"
puts $record "repaired   [llength $repaired]"
puts $record "moved      $moved"
puts $record "registers  [llength $new_registers]"
puts $record "nets       [llength $touched]"
foreach inst $live_added {
  lassign [$inst getLocation] x y
  puts $record [format "added   %-60s %-22s %8.3f %8.3f" [$inst getName] \
                  [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $removed {
  if {$name ni $added_names} {
    puts $record "removed $name"
  }
}
close $record
puts "eco: [llength $live_added] cells added, [expr {[llength $removed] - $removed_patch}] removed, [llength $touched] nets routed again"

source flow/lib/save.tcl
save_stage route
write_verilog $build_dir/final.v
report_routed route
