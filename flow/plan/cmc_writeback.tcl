# Writeback macro plan

# The park buffer stands in the middle of the core, clear of every edge, so the backing-store
# pins keep the whole south edge and the buses the north, west and east edges. Its pins face west,
# toward the intake logic of bank 0's and bank 1's slices.
set park [macros_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] park_width park_height
set x [expr {round(($width - $park_width) / 2 / 0.054) * 0.054}]
set y [expr {round(($height - $park_height) / 2 / 2.16) * 2.16}]
place_macro_at [lindex $park 0] $x $y R0
