# ------------------------------------------------------------
# setup.tcl
# Common settings and the level's own settings
# ------------------------------------------------------------

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set sdc_file  $::env(FLOW_SDC)

file mkdir $build_dir

# Steps that only the layout tool has come from its hook files, if any
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Routed parasitics come from OpenROAD's extraction of the DEF, which is
# sign-off's. The layout tool's own extraction read 15 to 25% more
# capacitance on short nets, and spread the coupling of a long straight wire
# along it where OpenROAD hangs it on one end, so the top's slice-to-resolver
# links read up to 34 ps faster than in sign-off.
proc extract_routed {def spef} {
  file delete $spef
  set ::env(FLOW_EXTRACT_DEF)  $def
  set ::env(FLOW_EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -no_splash -threads 1 flow/lib/extract.tcl >& $spef.log
  if {![file exists $spef]} {
    error "extraction wrote no $spef: see $spef.log"
  }
  read_spef $spef
}

# ------------------------------------------------------------
# Kit
# ------------------------------------------------------------

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set tap_spacing 25

# Flops of the three thresholds and their scan twins
set scan_swap {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Clock gates that synthesis infers, whose test enable joins scan_en
set clock_gate_master ICGx1_ASAP7_75t_R

# Lockup latch between a hardened block's chain and the top's flops
set lockup_master DLLx1_ASAP7_75t_R

source flow/$level/setup.tcl
