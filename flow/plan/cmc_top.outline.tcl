# Top outline from the partitions and the bands

# The die is fixed at 472.176 x 244.080 um, a core of 467.856 x 239.760 um inside the margins
set frozen_outline {467.856 239.760}

# Band heights in um. Every east-west top wire runs on M4 or M6 in a band, which gives about
# 36 tracks per um, 70% of them usable (25 per um). The crossbar and responses need about 430
# wires at the ingress band's middle, so eight rows (17.28 um) serve.
set ingress_band 17.28
set channel 8.0
set store_strip 10.0
set side_band 5.0

# Size the spine for its busiest cut, under the bus pins of bank 1 or 2. The broadcast fill bus
# (298 wires) passes there on its way to bank 0 or 3, and the evict drops of that bank squeeze
# from their 61 um slice on the writeback partition into the bank's 33 um of evict pins, which
# adds about 150 wires. About 450 wires need 450 / 25 = 18 um, so the spine is 20 um.
set spine_band 20.0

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
# Round the height up to whole rows, since the rows that rounding takes come out of the spine
set height [expr {ceil(($ingress_band + $bank_height + $spine_band + $writeback_height + $store_strip) / 2.16) * 2.16}]
lassign $frozen_outline frozen_width frozen_height
utl::info FLW 120 [format "Banks %.1f x %.1f um, writeback %.1f x %.1f um: the bands need %.1f x %.1f um of the %.1f x %.1f um core." \
  $bank_width $bank_height $writeback_width $writeback_height $width $height $frozen_width $frozen_height]
if {$width > $frozen_width + 1e-6 || $height > $frozen_height + 1e-6} {
  utl::error FLW 121 "The partitions and bands do not fit the fixed outline."
}
set width $frozen_width
set height $frozen_height
