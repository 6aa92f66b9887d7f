# ------------------------------------------------------------
# extract.tcl
# Routed parasitics of a level in OpenROAD
# ------------------------------------------------------------

source flow/lib/setup.tcl

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# The technology LEF gives its cuts no resistance. These are the kit's values
# per cut, as sign-off extracts with them.
#                     layer ohms
set cut_resistance {
                      V1    17.2
                      V2    17.2
                      V3    17.2
                      V4    11.8
                      V5    11.8
                      V6    8.2
                      V7    8.2
                      V8    6.3
                      V9    6.3
}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
