# Clock repairs for a routed level, planned at one corner (CORNER, normally ss) with that corner
# alone loaded, as sign-off judges it. A register's arrival is taken midway between its early
# and late arrival, and the registers' mean is the reference. A leaf buffer whose earliest
# register lies ahead of the mean by more than 80% of the window (5% of the period or 30 ps,
# whichever is more) gets a BUFx12 ahead of it, where its latest register leaves room for one.
# A clock net with a register pin slower than the bar gets a stronger driver. The plan is
# written to PLAN, one action a line, for flow/eco.tcl to apply.

source flow/load.tcl
read_stage $::env(DB)
set ::clock_tree_built 1
# The constraints are read on the extracted wires, so that each port delay refers to the register
# nearest the mean clock arrival as sign-off picks it (run 043)
read_spef $::env(SPEF)
read_constraints func

set period [get_property [get_clocks clk] period]
set window [expr {max(0.05 * $period, 30.0)}]
set trigger [expr {0.8 * $window}]
# A BUFx12 on a short net at SS, and the register pin slew at SS that reads about 57.5 ps at
# TT, against the bar of 60 ps there (run 036: 66.9 ps at SS for 60.1 ps at TT)
set pad_delay 23.0
set slew_bar 64.0

set sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(ICG|fake|cmc_)} $ref]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} { utl::error FLW 191 "No clock arrival at [get_full_name $pin]." }
  set term [sta::sta_to_db_pin $pin]
  set driver ""
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
  }
  lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2}] [get_property $pin slew_max_rise] $driver]
}
if {![llength $sinks]} { utl::error FLW 191 "No register clock pins on clk." }
set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]

set leaves {}
set slow {}
foreach sink $sinks {
  lassign $sink name arrival slew driver
  dict lappend leaves $driver [expr {$arrival - $mean}]
  if {$slew > $slew_bar} {
    dict set slow $driver 1
    utl::info FLW 192 [format "%s: clock slew %.1f ps at %s, over %.1f ps." $name $slew $::env(CORNER) $slew_bar]
  }
}

set block [ord::get_db_block]
set channel [open $::env(PLAN) w]
set padded 0
set upsized 0
set earliest 0
set latest 0
dict for {driver offsets} $leaves {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
  if {$low >= -$trigger} continue
  set master [[[$block findInst $driver] getMaster] getName]
  if {![string match BUF* $master] || $high + $pad_delay > $trigger} {
    utl::warn FLW 193 [format "Leaf %s (%s): registers at %+.1f to %+.1f ps from the mean, left as it is." $driver $master $low $high]
    continue
  }
  puts $channel "pad $driver"
  incr padded
  utl::info FLW 194 [format "Leaf %s: %d registers at %+.1f to %+.1f ps from the mean, padded." $driver [llength $offsets] $low $high]
}
dict for {driver flag} $slow {
  if {![string match BUFx12_* [[[$block findInst $driver] getMaster] getName]]} {
    utl::warn FLW 193 "Clock driver $driver of a slow register pin is no BUFx12, left as it is."
    continue
  }
  puts $channel "upsize $driver"
  incr upsized
}
close $channel
utl::info FLW 195 [format "Clock plan at %s: %d registers, mean %.1f ps, %+.1f to %+.1f ps from it against a window of %.1f ps; %d leaves to pad, %d drivers to upsize." \
  $::env(CORNER) [llength $sinks] $mean $earliest $latest $window $padded $upsized]
