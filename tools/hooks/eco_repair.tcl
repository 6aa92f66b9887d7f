# ------------------------------------------------------------
# eco_repair.tcl
# Layout hook: repair of an ECO patch's paths
# ------------------------------------------------------------

# Cells on failing paths are sized up and buffered, and nothing is sized
# down, swapped in threshold, moved or rebuilt.
repair_timing -setup -setup_margin $::eco_setup_floor \
              -skip_size_down -skip_vt_swap -skip_cell_moves -skip_placing_again \
              -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
              -few_cells
repair_timing -hold -hold_margin 0 -hold_missed_only

# The report that follows reads the library's tables alone, as sign-off does
set_signoff_aim -placed
