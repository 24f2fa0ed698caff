# Rows cut around the macros

# The halo is the macros' keep-out: no row, and so no cell, lies within it.
# Pieces narrower than ROW_MIN_WIDTH go too, which clears the partition's
# west routing lane of rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set min_width 10
if { [info exists ::env(ROW_MIN_WIDTH)] } {
  set min_width $::env(ROW_MIN_WIDTH)
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_width
