# Congestion estimate of a placed level

source flow/load.tcl
read_stage $out/4_place.odb

# Route globally with a quarter of every layer kept back for detailed routing
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
file delete -force $out/4_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/4_congestion.rpt -verbose

# Sum the overflow of each region that the level's plan names
set regions {}
if {[file exists flow/plan/$level.regions.tcl]} {
  source flow/plan/$level.regions.tcl
}
# The router writes no report when nothing overflows
set markers ""
if {[file exists $out/4_congestion.rpt]} {
  set file [open $out/4_congestion.rpt]
  set markers [read $file]
  close $file
}
set total 0
set found {}
foreach {match overflow x1 y1 x2 y2} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $markers] {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  incr total $overflow
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict incr found $name $overflow
    }
  }
}
utl::info FLW 130 "Overflow $total in all."
foreach {name box} $regions {
  set count [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
  utl::info FLW 131 [format "Overflow %d in the %s (%.1f %.1f %.1f %.1f um)." $count $name {*}$box]
}

# Draw the placement density, then the congestion map
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 640 $out/4_place.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 640 $out/4_congestion.png
