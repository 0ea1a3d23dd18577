# Top partition plan

# Banks 0 to 3 from west to east under the ingress band, north pins toward it
set banks [macros_of cmc_bank]
set row_left [expr {($width - (4 * $bank_width + 3 * $channel)) / 2}]
set row_bottom [expr {$height - $ingress_band - $bank_height}]
# Origins stand on a 0.432 um grid, a multiple of the site and of the M3 and M5 pitches, so that
# the partitions' pins lie on the top's tracks. Off the grid, the router found no access point
# for three of them.
set grid 0.432
set index 0
foreach bank $banks {
  set x [expr {round(($row_left + $index * ($bank_width + $channel)) / $grid) * $grid}]
  set y [expr {floor($row_bottom / 2.16 + 1e-6) * 2.16}]
  place_macro_at $bank $x $y R0
  set bank_from($index) $x
  set bank_to($index) [expr {$x + $bank_width}]
  incr index
}

# The writeback partition is centered under banks 1 and 2, above the backing-store strip,
# which leaves the bottom corner regions to the buses of banks 0 and 3
set writeback [macros_of cmc_writeback]
set x [expr {round((($bank_from(1) + $bank_to(2)) / 2 - $writeback_width / 2) / $grid) * $grid}]
set y [expr {ceil($store_strip / 2.16) * 2.16}]
place_macro_at [lindex $writeback 0] $x $y R0
set store_from $x
set store_to [expr {$x + $writeback_width}]

# The scan ports of the writeback partition's chains and of the strip's own chains stand on the
# south edge, just west of the backing-store pins. From the north-west corner the writeback
# partition's scan output missed setup by 45.9 ps in functional mode at global route.
set scan_from [expr {$store_from - 27}]
set scan_to [expr {$store_from - 3}]
