# Top outline from the partitions and the bands

# Banks stand in a row under the ingress band, with plain channels between them. The spine and
# the writeback partition stand under the row, and the backing-store strip under the partition.
set bank_master [[ord::get_db] findMaster cmc_bank]
set writeback_master [[ord::get_db] findMaster cmc_writeback]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set writeback_width [expr {[$writeback_master getWidth] / 1000.0}]
set writeback_height [expr {[$writeback_master getHeight] / 1000.0}]
set row_width [expr {4 * $bank_width + 3 * $channel}]
set width [expr {max($row_width, $writeback_width + 2 * $channel) + 2 * $side_band}]
set height [expr {$ingress_band + $bank_height + $spine_band + $writeback_height + $store_strip}]
lassign $planned_outline planned_width planned_height
utl::info FLW 120 [format "Banks %.1f x %.1f um, writeback %.1f x %.1f um: the bands need %.1f x %.1f um, the plan gives %.1f x %.1f um." \
  $bank_width $bank_height $writeback_width $writeback_height $width $height $planned_width $planned_height]
if {$width <= $planned_width && $height <= $planned_height} {
  set width $planned_width
  set height $planned_height
} else {
  utl::warn FLW 121 "The partitions do not fit the planned outline; the outline grows to the bands' size."
}
