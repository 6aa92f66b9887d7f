# ------------------------------------------------------------
# check_clock_tree.tcl
# Flat clock insertion and skew of clk, one corner
# ------------------------------------------------------------

source [file join [file dirname [info script]] flat_timing_design.tcl]

set top_insertion_limit   650.0
set slice_pin_limit       420.0
set slice_insertion_limit 230.0
set die_skew_limit        120.0
set slice_skew_limit      60.0

# ------------------------------------------------------------
# Sinks
# ------------------------------------------------------------

# Register clock pins include the SRAM clock pins and the lockup latches
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  cannot_read "no register clock pin on clk"
}

# The self-test holds one slice sink 720 ps after the clock edge, beyond
# every insertion and skew limit
if {$self_test} {
  foreach pin $sinks {
    if {[string match "[lindex $block_instances 0]/*" [get_full_name $pin]]} {
      set_clock_latency 720 $pin
      report_line [format "%-34s %s" "self-test" "[get_full_name $pin] at 720 ps"]
      break
    }
  }
}

# ------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------

# Late arrivals of the rising edge throughout, so the spread holds no
# difference of derates. Skew is the latest less the earliest arrival, which
# bounds the skew of every pair.
#
# The arrival is read from the worst path at the pin: the pin property does
# not follow ideal clocks or a latency set on the pin. Paths hold seconds.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set groups [concat $block_instances [list $top]]
foreach group $groups {
  set registers($group) {}
  set srams($group) {}
}
set unclocked 0
foreach pin $sinks {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $block_instances} {
    set group $top
  }
  if {[string match fakeram_* [get_property [get_property $pin instance] ref_name]]} {
    lappend srams($group) $arrival
  } else {
    lappend registers($group) $arrival
  }
}
report_result "sinks without a clk arrival" $unclocked 0 [expr {$unclocked == 0}]

# A slice clock pin is hierarchical and has no arrival of its own, so it is
# taken at the cells that it drives inside the slice
proc pin_arrival {instance} {
  set latest ""
  foreach load [get_pins -of_objects [get_nets $instance/clk]] {
    set inside [string match "$instance/*" [get_full_name $load]]
    if {$inside && [get_property $load direction] eq "input"} {
      set arrival [rise_arrival $load]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc range_text {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  lassign [spread $values] low high
  return [format "%.1f to %.1f ps" $low $high]
}

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------

report_line [format "%-34s %s" skew "latest less earliest late arrival, which bounds every pair"]

set slice_sinks 0
set slice_srams 0
foreach instance $block_instances {
  set values [concat $registers($instance) $srams($instance)]
  if {[llength $srams($instance)] == 0 || [llength $registers($instance)] == 0} {
    cannot_read "$instance has [llength $registers($instance)] registers and [llength $srams($instance)] SRAMs on clk"
  }
  incr slice_sinks [llength $values]
  incr slice_srams [llength $srams($instance)]
  lassign [spread $values] low high
  set pin_arrival [pin_arrival $instance]
  if {$pin_arrival eq ""} {
    cannot_read "no clk arrival at the clock pin of $instance"
  }

  report_line [format "%-34s %s, SRAMs %s" "$instance arrivals" \
                 "registers [range_text $registers($instance)]" [range_text $srams($instance)]]
  report_result "$instance clock pin" [format "%.1f ps" $pin_arrival] \
    [format "<= %.0f ps" $slice_pin_limit] [expr {$pin_arrival <= $slice_pin_limit}]
  set inside [expr {$high - $pin_arrival}]
  report_result "$instance pin to sink" [format "%.1f ps" $inside] \
    [format "<= %.0f ps" $slice_insertion_limit] [expr {$inside <= $slice_insertion_limit}]
  set skew [expr {$high - $low}]
  report_result "$instance skew" [format "%.1f ps" $skew] \
    [format "<= %.0f ps" $slice_skew_limit] [expr {$skew <= $slice_skew_limit}]
}

# ------------------------------------------------------------
# Die
# ------------------------------------------------------------

set top_values [concat $registers($top) $srams($top)]
report_line [format "%-34s %s" "$top own arrivals" "registers [range_text $registers($top)]"]

set all_values {}
foreach group $groups {
  set all_values [concat $all_values $registers($group) $srams($group)]
}
report_line [format "%-34s %s" sinks \
               "[llength $all_values] on clk, [llength $top_values] in $top, $slice_sinks in slices ($slice_srams SRAMs)"]
lassign [spread $all_values] low high
report_result "insertion to any sink" [format "%.1f ps" $high] \
  [format "<= %.0f ps" $top_insertion_limit] [expr {$high <= $top_insertion_limit}]
report_line [format "%-34s %s" "earliest sink" [format "%.1f ps" $low]]
set skew [expr {$high - $low}]
report_result "die skew" [format "%.1f ps" $skew] \
  [format "<= %.0f ps" $die_skew_limit] [expr {$skew <= $die_skew_limit}]

finish
