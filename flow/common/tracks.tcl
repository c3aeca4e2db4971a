# TRACKS
# The cells' own pitch on the lower metals, so that tracks meet the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $vertical_pitch -x_offset [expr {$vertical_pitch / 2.0}] \
    -y_pitch $horizontal_pitch -y_offset [expr {$horizontal_pitch / 2.0}]
}
# TopMetal1 tracks keep the layer's width and spacing of 1.64 um. On a
# closer pitch the router put wires on neighbouring tracks over the SRAMs.
make_tracks TopMetal1 -x_pitch 3.28 -x_offset 1.64 -y_pitch 3.28 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0
