# ------------------------------------------------------------
# eco_repair.tcl
# Layout hook: repair of an ECO patch's paths
# ------------------------------------------------------------

# Repair and the report that follows read the library's tables alone, as
# sign-off does, so that only the patch's paths miss
set_signoff_aim -placed

# Patch cells on failing paths are sized up, swapped to a faster threshold,
# buffered or rebuilt; nothing is sized down or moved. The cells of A are
# held by dont_touch, so none of this reaches them. With threshold swaps
# barred, slice_b_eco_2 kept -9 ps on a cone of twelve RVT cells.
repair_timing -setup -setup_margin $::eco_setup_floor \
              -skip_size_down -skip_cell_moves -skip_placing_again \
              -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 0 -hold_missed_only

# Scan shift holds the new flops' chain links too
read_mode shift
repair_timing -hold -hold_margin 0 -hold_missed_only
read_mode func
