# Abstract views of a routed partition, one corner a session

source flow/load.tcl
set corner $::env(CORNER)
set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} { set stage $::env(ABSTRACT_STAGE) }
read_stage $out/$stage.odb

# Early views, from the global route, have names of their own, so that the routed views never
# stand in for them or they for the routed views
set name $level
if {$stage ne "6_final"} { set name $level.early }

# Annotate the timer from the written file, since extraction alone leaves it on wireless nets.
# Early views, from the global route, take its estimate.
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.$corner.spef
  read_spef $out/$level.$corner.spef
} else {
  estimate_parasitics -global_routing
}

# Time the view without the port drivers, which the model would count into every arc. The
# constraints are read on the annotated wires, so that each port delay refers to the register
# nearest the mean clock arrival as sign-off picks it (run 043: 15.2 ps apart at SS in the
# writeback partition when they were read first).
set file [open flow/sdc/$level.func.sdc]
set constraints [read $file]
close $file
eval [regsub -all -line {^set_driving_cell .*$} $constraints {}]
write_timing_model -scene $corner -library_name ${level}_$corner $out/$name.$corner.lib
# The model leaves the level's on-chip variation out of its arcs: add it to the setup and hold
# arcs, which the top does not derate (flow/view_derate.tcl)
source flow/view_derate.tcl
view_derate_checks $out/$name.$corner.lib

# Give every data input of the view a transition limit of 150 ps, so that the top's repairs hold
# its nets to it from placement on. Inside the partitions the wire from a pin to its loads added
# up to 167.5 ps of slew in the flat timing of run 037, so 150 ps at the pin keeps those loads
# under the cells' 320 ps. The model writes no limit on a pin, and the top's constraints cannot
# name a pin of a macro in set_max_transition.
set input_transition 150
set file [open $out/$name.$corner.lib]
set model [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $model]} { utl::error FLW 115 "The view $name.$corner.lib is not in ps." }
set limited 0
set lines {}
foreach line [split $model \n] {
  if {[string match {*clock : true;*} $line] && [string match {*max_transition*} [lindex $lines end]]} {
    set lines [lreplace $lines end end]
    incr limited -1
  }
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}max_transition : $input_transition;"
    incr limited
  }
}
if {!$limited} { utl::error FLW 116 "No input pin found in $name.$corner.lib." }
set file [open $out/$name.$corner.lib w]
puts -nonewline $file [join $lines \n]
close $file
utl::info FLW 117 "Held $limited input pins of $name.$corner.lib to $input_transition ps."

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
