# ============================================================================
# tracks.tcl
# Routing tracks on the standard-cell grid
# ============================================================================

# Vertical tracks follow the 0.48 um site and horizontal ones divide the
# 3.78 um row by nine, so cell pins sit on tracks on every layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
