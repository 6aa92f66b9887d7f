# ------------------------------------------------------------
# eco_repair.tcl
# Layout hook: repair of an ECO patch's paths
# ------------------------------------------------------------

# Repair and the report that follows read the library's tables alone, as
# sign-off does, so that only the patch's paths miss
set_signoff_aim -placed

# Cells on failing paths are sized up, buffered or rebuilt, and nothing is
# sized down, swapped in threshold or moved
repair_timing -setup -setup_margin $::eco_setup_floor \
              -skip_size_down -skip_vt_swap -skip_cell_moves -skip_placing_again \
              -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 0 -hold_missed_only
