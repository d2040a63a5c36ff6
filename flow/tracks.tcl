# ============================================================================
# tracks.tcl : routing tracks on the cell grid
# ============================================================================
# Tracks of Metal1 to Metal5 follow the site (0.48 um) and the row (3.78 um
# is nine of 0.42 um), so that every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks Metal5    -x_offset 0.0  -x_pitch 3.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
