# Writeback macro plan

# The park buffer stands in the north-west corner, mirrored so that its pins face east into the
# core. In the middle of the core it blocked M2 to M4 over half the height, and the east-west
# traffic between the slots overflowed in a column beside it. The backing-store pins keep the
# whole south edge. Rows of 2.16 um keep its pins on the M4 tracks.
set park [macros_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] park_width park_height
set y [expr {floor(($height - $park_height) / 2.16) * 2.16}]
place_macro_at [lindex $park 0] 0 $y MY
