# ROWS
# Rows are cut inside the macro halo, which keeps cells out of it. IHP needs no taps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
