# Hold repair in scan shift

source flow/load.tcl
read_stage $out/5_1_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_dont_use $place_dont_use
estimate_parasitics -placement
report_stage 5_2_shift_before

# Repair the chains' hold, which functional mode does not time
repair_hold $hold_margin_ps 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_shift
global_connect
write_db $out/5_2_shift.odb
