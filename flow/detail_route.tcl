# Detailed route

source flow/load.tcl
read_stage $out/6_1_groute.odb
set ::clock_tree_built 1
read_constraints func

# Route on the same layers as the global route
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/6_2_droute.drc.rpt -output_maze $out/6_2_droute.maze.log \
  -droute_end_iter $route_passes -verbose 1
check_antennas -report_file $out/6_2_droute.antenna.rpt
if {![design_is_routed]} {
  utl::error FLW 150 "Detailed routing left nets unrouted."
}
write_db $out/6_2_droute.odb
