# ------------------------------------------------------------
# run_floorplan.tcl
# Floorplan stage: outline, macros, pins, taps, grid, scan
# ------------------------------------------------------------

set design_source netlist
source flow/lib/read_design.tcl
source flow/lib/floorplan_helpers.tcl

# ------------------------------------------------------------
# Outline, macros and pins
# ------------------------------------------------------------

source flow/$level/floorplan.tcl

# ------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------

tapcell -distance $tap_spacing \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo_x \
        -halo_width_y $macro_halo_y

source flow/lib/power_grid.tcl

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------

source flow/lib/scan.tcl
swap_scan_flops $scan_swap $scan_exclude
join_gate_test_enables $clock_gate_master

source flow/lib/save.tcl
save_stage floorplan
