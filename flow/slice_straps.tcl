# M7 straps of the slice grid (um)
# The offset is that of the first strap's centre line from the core's west edge. The grid builds
# the straps, and the floorplan keeps the north and south pins off their columns.
set m7_strap_width 0.544
set m7_strap_spacing 4.856
set m7_strap_pitch 10.8
set m7_strap_offset 1.0
