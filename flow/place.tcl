# Placement repair and legalization

source flow/load.tcl
read_stage $out/4_1_global.odb
read_constraints func
set_dont_use $place_dont_use
estimate_parasitics -placement

# Fix slew, capacitance and fanout first, then setup at the slow corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# Legalize with one site of padding, then let the placer trade mirrored cells for wire
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
# Tie the supply pins of the cells that placement and repair added
global_connect
write_db $out/4_place.odb

# Route globally for the congestion figures only; the database keeps no routes
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $out/4_place.congestion.rpt -verbose
# Draw placement density and routing congestion without the grid, small enough for a run record
set hide_grid [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 320 {*}$hide_grid -display_option {{Heat Maps/Placement Density} true} $out/4_place.png
if {[catch {save_image -width 320 {*}$hide_grid -display_option {{Heat Maps/Routing Congestion} true} $out/4_place.congestion.png} message]} {
  puts "No congestion picture: $message"
}
