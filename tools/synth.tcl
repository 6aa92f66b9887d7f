# ------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ------------------------------------------------------------

lassign $argv level netlist
set out_dir [file dirname $netlist]

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# The first file sets the units (ps, fF), so the SRAM view in ns comes last
foreach lib $::env(FLOW_LIBERTY) {
  read_liberty $lib
}

# Flops without a scan twin, negative edges, latches and asynchronous resets
# are barred, so every register maps to DFFHQN and takes SDFH in the scan swap.
# Fractional drives are barred as in the platform, to ease routing.
set_dont_use $::env(FLOW_DONT_USE)

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

set blackboxes {}
foreach module $::env(FLOW_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level -include rtl {*}$blackboxes {*}$::env(FLOW_RTL)

# Registers stay as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree neither delays inputs nor hastens outputs
set_layout_estimate -figures {latency 0 latency_buffers 0}

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

# In the slice, registers that share an enable get a clock gate in place of
# their hold multiplexers, and the layout joins each gate's test enable to
# scan_en. The victim select keeps its multiplexers and its way nets, so that
# the B stepping's patch replaces their logic without a new clock gate. The
# top stays ungated: its tree keeps the trunk only with listed roots, and a
# listed gated branch is not balanced against the others.
if {$level eq "fpi_slice"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -except {*u_victim_select.*}
  set_dont_touch [get_nets {g_bank*.u_bank.victim_way*}]
}

# The inner stages and the gates' hints guide the equivalence proof and leave
# the netlist as it is
file delete -force $out_dir/synth_stages $out_dir/synth_hints
synthesize -effort high -stages $out_dir/synth_stages

report_results
report_cell_usage       > $out_dir/synth_cells.rpt
report_estimate         > $out_dir/synth_estimate.rpt
report_checks -path_count 20 -format end > $out_dir/synth_checks.rpt
report_wns              > $out_dir/synth_wns.rpt

write_netlist $netlist
write_hints $out_dir/synth_hints
