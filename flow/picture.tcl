# Layout picture of a routed level

source flow/load.tcl
read_stage $out/6_final.odb

# Draw cells, macros and routing, without fill
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Draw at eight pixels a micron at least, or the viewer leaves out cells too small to see
set width [expr {max(800, round(8 * [lindex $area 2]))}]
save_image -area $area -width $width $out/6_final.png
