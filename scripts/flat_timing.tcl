# ------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold of the top, one corner
# ------------------------------------------------------------

source [file join [file dirname [info script]] flat_timing_design.tcl]

# The self-test widens the uncertainty of clk until setup and hold must fail
if {$self_test} {
  set_clock_uncertainty -setup 400 [get_clocks clk]
  set_clock_uncertainty -hold  400 [get_clocks clk]
  report_line [format "%-34s %s" "self-test" "clk uncertainty 400 ps, setup and hold"]
}

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------

foreach {check path_delay} {setup max hold min} {
  set worst      [expr {[sta::worst_slack -$path_delay] + 0.0}]
  set total      [expr {[sta::total_negative_slack -$path_delay] + 0.0}]
  set violations [sta::endpoint_violation_count $path_delay]
  report_result "$check WNS" [format "%.1f ps" $worst] ">= 0 ps" [expr {$worst >= 0.0}]
  report_line [format "%-34s %s" "$check TNS" [format "%.1f ps" $total]]
  report_line [format "%-34s %s" "$check violating endpoints" $violations]
}

# The scan lockup latches borrow time, so the setup WNS above reads 0.0 ps
# at best. The worst setup slack at edge-triggered registers is given too.
set flop_worst ""
foreach pin [all_registers -edge_triggered -data_pins] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && ($flop_worst eq "" || $slack < $flop_worst)} {
    set flop_worst $slack
  }
}
if {$flop_worst eq ""} {
  report_result "setup WNS at flip-flops" "no flip-flop timed" ">= 0 ps" 0
} else {
  report_result "setup WNS at flip-flops" [format "%.1f ps" $flop_worst] ">= 0 ps" \
                [expr {$flop_worst >= 0.0}]
}

# ------------------------------------------------------------
# Worst paths, in the log only
# ------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

finish
