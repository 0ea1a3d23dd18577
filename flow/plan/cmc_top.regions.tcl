# Top regions for the congestion figures

# Take the bands from the placed partitions, in um
set block [ord::get_db_block]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
lassign [box_of u_bank0] bank_left bank_bottom - bank_top
lassign [box_of u_bank3] - - bank_right -
lassign [box_of u_writeback] writeback_left writeback_bottom writeback_right writeback_top

set regions [list \
  "ingress band" [list 0 $bank_top $die_width $die_height] \
  "spine" [list $writeback_left $writeback_top $writeback_right $bank_bottom] \
  "west corner region" [list 0 0 $writeback_left $bank_bottom] \
  "east corner region" [list $writeback_right 0 $die_width $bank_bottom] \
  "backing-store strip" [list $writeback_left 0 $writeback_right $writeback_bottom]]
