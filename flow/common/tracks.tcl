# TRACKS
# The cells' own pitch on the lower metals, so that tracks meet the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $vertical_pitch -x_offset [expr {$vertical_pitch / 2.0}] \
    -y_pitch $horizontal_pitch -y_offset [expr {$horizontal_pitch / 2.0}]
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.46 -y_pitch 2.28 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0
