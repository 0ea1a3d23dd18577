# SLVT share of the placed cells

set limit 32.0
set db_file $::env(DB)
puts "count_slvt: reading $db_file"
read_db $db_file

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$total == 0} {
  puts "count_slvt: FAIL, no standard cells in $db_file"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "count_slvt: %d of %d cells are SLVT (%.1f%%, limit %.0f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts [format "count_slvt: FAIL, %.1f%% of cells are SLVT, above the specification's %.0f%%" $share $limit]
  exit 1
}
puts "count_slvt: PASS"
