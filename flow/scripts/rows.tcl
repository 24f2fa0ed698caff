# Rows cut around the macros

# The halo is the macros' keep-out: no row, and so no cell, lies within it
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
