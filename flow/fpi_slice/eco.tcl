# ------------------------------------------------------------
# eco.tcl
# B stepping patch of the index slice
# ------------------------------------------------------------

# A new victim select register is placed on the clock leaf of its bank's
# pointer and beside it, in the sites that the floorplan keeps free there
proc eco_anchor {name} {
  global register
  if {![regsub {u_victim_select\..*$} $name {u_victim_select.pointer[0]} anchor]} {
    error "register $name lies outside a victim select"
  }
  if {![info exists register($anchor)]} {
    error "no anchor register $anchor for $name"
  }
  return $register($anchor)
}

# A bank's new registers join the scan chain behind the nearest register of
# the same bank whose output feeds the chain directly
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc eco_stitch {new_registers} {
  global register
  set by_unit {}
  foreach flop $new_registers {
    regsub {u_victim_select\..*$} [string map {\\ {}} [$flop getName]] {u_victim_select} unit
    dict lappend by_unit $unit $flop
  }
  dict for {unit flops} $by_unit {
    regsub {\.u_victim_select$} $unit {} bank
    lassign [[eco_anchor $unit.x] getLocation] anchor_x anchor_y
    set head ""
    set best 1e18
    foreach name [array names register] {
      if {[string first $bank. $name] != 0} {
        continue
      }
      set flop $register($name)
      if {$flop in $flops} {
        continue
      }
      set successor [scan_successor $flop]
      if {$successor eq ""} {
        continue
      }
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance < $best} {
        set best $distance
        set head $flop
        set next $successor
      }
    }
    if {$head eq ""} {
      error "no scan chain passes a register of $bank"
    }
    set net [[$head findITerm QN] getNet]
    note_net $net
    set ordered [lmap pair [lsort -index 0 [lmap flop $flops {list [$flop getName] $flop}]] {lindex $pair 1}]
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
    }
    $next disconnect
    $next connect [note_net $net]
    puts "eco: [llength $flops] registers of $unit joined the scan chain after [$head getName]"
  }
}

# ------------------------------------------------------------
# Way nets
# ------------------------------------------------------------

# In A each bank's way is its pointer, so every reader of a pointer register,
# directly or through inverters and buffers, reads the way, unless it belongs
# to the pointer's own next-state logic. Those readers are found before the
# edit, with the polarity in which they see the pointer.
proc combinational_cone {pins} {
  set cone {}
  set nets [lmap pin $pins {$pin getNet}]
  array set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $cone]
}

proc eco_prepare {} {
  global register way_readers
  array set way_readers {}
  foreach name [array names register *u_victim_select.pointer*] {
    set flop $register($name)
    set next_state {}
    foreach inst [combinational_cone [list [$flop findITerm D]]] {
      dict set next_state $inst 1
    }
    regexp {^(.*)\.u_victim_select\.pointer\[(\d)\]$} $name -> bank bit
    set readers {}
    set pending [list [list [[$flop findITerm QN] getNet] 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending end] net positive
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          continue
        }
        # An inverter or buffer is followed even where the next-state logic
        # shares it, since the way readers may hang below it too
        set master [[$inst getMaster] getName]
        if {[string match INV* $master] || [string match BUF* $master]} {
          set flip [string match INV* $master]
          lappend pending [list [[$inst findITerm Y] getNet] [expr {$positive ^ $flip}]]
          continue
        }
        if {[dict exists $next_state $inst]} {
          continue
        }
        lappend readers [list $iterm $positive]
      }
    }
    set way_readers($bank.victim_way\[$bit\]) $readers
    puts "eco: $name reaches [llength $readers] way readers"
  }
}

# The readers move to the patch's way nets, through one inverter each where
# they saw the pointer inverted
proc eco_rewire {} {
  global kept_new way_readers block db
  foreach name [array names kept_new] {
    if {![info exists way_readers($name)]} {
      error "no readers of $name were found"
    }
    set way $kept_new($name)

    # Where the patch drives the way through an inverter, readers of the
    # inverted way take that inverter's input
    set inverted ""
    foreach iterm [$way getITerms] {
      if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set inverted [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach entry $way_readers($name) {
      lassign $entry iterm positive
      note_net [$iterm getNet]
      $iterm disconnect
      if {$positive} {
        $iterm connect $way
        continue
      }
      if {$inverted eq ""} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] \
                        [$way getName]_inverter]
        lappend ::added_insts $inverter
        set inverted [odb::dbNet_create $block [$way getName]_n]
        [$inverter findITerm A] connect $way
        [$inverter findITerm Y] connect $inverted
      }
      $iterm connect $inverted
    }
    note_net $way
    if {$inverted ne "" && [$inverted getName] ne ""} {
      note_net $inverted
    }
  }
}
