# ROUTING TRACKS
# Metal1 to Metal5 use 0.48 vertical and 0.42 horizontal pitches, which match the
# site width and a ninth of the row height, so every cell pin lies on a track.
# The platform's own pitches miss the cell grid and slow the router down.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 wires are 1.64 um wide and 1.64 um apart, so its tracks lie 3.28 um
# apart. At the LEF's pitch of 2.28, wires on neighbouring tracks break the
# spacing rule, which the top met as 296 violations after detailed routing.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
