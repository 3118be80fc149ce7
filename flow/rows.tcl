# Rows around the macros
# Cutting the rows a halo clear of every macro makes the halo a hard keep-out for cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
