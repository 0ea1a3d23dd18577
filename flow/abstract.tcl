# Abstract views of a placed partition, one corner a session

source flow/load.tcl
set corner $::env(CORNER)
read_stage $out/4_place.odb

# Time the view without the port drivers, which the model would count into every arc
set file [open flow/sdc/$level.func.sdc]
set constraints [read $file]
close $file
eval [regsub -all -line {^set_driving_cell .*$} $constraints {}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$corner $out/$level.$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
