# ==============================================================================
# macro_rows.tcl
# Placement keep-out around every macro
# ==============================================================================

# Rows stop short of each macro by the halo; the same distance is held by the
# floorplan check.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO) \
    -row_min_width $::env(MACRO_ROW_MIN_WIDTH)
