# Global route and repair on routed parasitics

source flow/load.tcl
read_stage $out/5_2_shift.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $place_dont_use

# Route with a quarter of every layer kept back for detailed routing. The writeback partition
# takes about 330 pins on each 60 um side edge, and with a quarter kept back the cells behind
# them overflowed by one to three tracks, so it keeps back only 15%.
set adjustment [expr {$level eq "cmc_writeback" ? 0.15 : 0.25}]
set_global_routing_layer_adjustment $min_layer-$max_layer $adjustment
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# Let the router finish with a few overflowing cells, which detailed routing usually clears,
# and report them, so that the run can be judged here
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/6_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_groute_before

# Repair slew and capacitance, then setup and hold, rerouting what moved
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_groute.repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold $hold_margin_ps 10 -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_groute.repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_1_groute
global_connect
write_db $out/6_1_groute.odb
