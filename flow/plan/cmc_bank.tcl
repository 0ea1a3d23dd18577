# Bank macro plan

# Data macros stand at the south corners, pins on their inner edge facing the middle.
# Their pins are on the west edge, so the west macro is mirrored.
set data [macros_of fakeram_256x128]
lassign [macro_size fakeram_256x128] data_width data_height
place_macro_at [lindex $data 0] 0 0 MY
place_macro_at [lindex $data 1] [expr {$width - $data_width}] 0 R0

# Tag macros stand at the north, ways 0 and 1 west and ways 2 and 3 east, pins inward.
# Rows of 2.16 um keep their pins on the M4 tracks and their edges on the rows.
set tags [macros_of fakeram7_64x28]
lassign [macro_size fakeram7_64x28] tag_width tag_height
set upper [expr {floor(($height - $tag_height) / 2.16) * 2.16}]
set lower [expr {floor(($upper - $tag_height - $macro_halo) / 2.16) * 2.16}]
place_macro_at [lindex $tags 0] 0 $upper MY
place_macro_at [lindex $tags 1] 0 $lower MY
place_macro_at [lindex $tags 2] [expr {$width - $tag_width}] $upper R0
place_macro_at [lindex $tags 3] [expr {$width - $tag_width}] $lower R0
