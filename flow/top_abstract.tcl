# Abstract views of the top, one corner a session

source flow/load.tcl
unset -nocomplain input_hold_margin_ps
read_stage $out/6_final.odb

# Write the outline, pins and obstructions
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# Time the view on the final parasitics, without the port drivers, which the model would count
# into every arc
read_spef $out/6_final.spef
set ::clock_tree_built 1
set file [open flow/sdc/$level.func.sdc]
set constraints [read $file]
close $file
eval [regsub -all -line {^set_driving_cell .*$} $constraints {}]
set corner $::env(CORNER)
write_timing_model -scene $corner -library_name ${level}_$corner $::env(LIBERTY)
# The model leaves the top's on-chip variation out of its arcs: add it to the setup and hold arcs,
# which a level that reads the view does not derate (flow/view_derate.tcl)
source flow/view_derate.tcl
view_derate_checks $::env(LIBERTY)
