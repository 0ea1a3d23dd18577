# The top's clock plan against the whole design's mean, planned at SS with that corner alone
# loaded. The top's own repairs hold its registers to the top's mean, but the flat clock tree
# check holds every port register to the mean over all levels' registers, which the partitions'
# 30,000 registers set: in run 050 the top's mean lay 15.9 ps after the flat mean at SS, and the
# top's ingress registers of ports 1 to 3 arrived up to 60.7 ps after the flat mean, against a
# bar of 47.2 ps. The partitions' registers are taken at their clock pin's arrival plus the
# midpoint of their view's insertion delay under the level's late derate, weighted by their count
# of registers and SRAMs in the partition's final netlist. On run 050's levels that reads each
# partition 2 to 9 ps earlier than flat timing did, and so the plan a little earlier than needed. A top register on a port path that arrives later than that mean
# by more than 80% of the window (5% of the period or 30 ps, whichever is more) gets the clock
# buffers on its path swapped for their SLVT twins, nearest to the register first, which keeps
# every footprint and pin. A buffer is taken only if it drives no partition's clock pin and
# every port register under it stays later than the mean less the same margin. Swaps are timed
# as they are made, and the plan is written to PLAN, one 'upsize NAME' a line, for flow/eco.tcl
# to apply with ECO_CLOCK_STRONG set to the SLVT twin.

source flow/load.tcl
source flow/config/backend.tcl
read_stage $::env(DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set period [get_property [get_clocks clk] period]
set window [expr {max(0.05 * $period, 30.0)}]
set trigger [expr {0.8 * $window}]
set fast_buffer [regsub {_L$} $clock_buffers {_SL}]
if {$fast_buffer eq $clock_buffers || [get_lib_cells -quiet */$fast_buffer] eq ""} {
  utl::error FLW 250 "No SLVT twin of $clock_buffers."
}

# The partitions' registers: count each master's flops and SRAMs once, from its final netlist
proc register_count {master} {
  set path build/$master/6_final.v
  if {![file readable $path]} { utl::error FLW 251 "Cannot read $path to count the registers of $master." }
  set channel [open $path]
  set count [regexp -all -line {^\s*(SDF|DFF|fake)\S* } [read $channel]]
  close $channel
  if {!$count} { utl::error FLW 251 "No registers found in $path." }
  return $count
}

# The midpoint of a view's clock insertion at SS, in ps: the first cell_rise value of the clock
# pin's min_clock_tree_path and max_clock_tree_path timing groups
proc view_midpoint {master pin} {
  set path build/$master/$master.ss.lib
  if {![file readable $path]} { utl::error FLW 252 "Cannot read the view $path." }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { utl::error FLW 252 "The view $path is not in ps." }
  if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text found]} {
    utl::error FLW 252 "No pin $pin in $path."
  }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*(pin|bus|bundle)\s*\(} $text next]} { set text [string range $text 0 [lindex $next 0]] }
  set values {}
  foreach group [split [regsub -all {timing\s*\(\s*\)} $text \x01] \x01] {
    foreach side {min max} {
      if {![regexp [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;} $side] $group]} continue
      if {[regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $group -> value]} {
        dict set values $side $value
      }
    }
  }
  foreach side {min max} {
    if {![dict exists $values $side]} { utl::error FLW 252 "No ${side}_clock_tree_path cell_rise on $master $pin in $path." }
  }
  return [expr {([dict get $values min] + [dict get $values max]) / 2}]
}

# The late derate on cell delays, from the level's constraints: a view's insertion is written
# without it, and flat timing applies it inside the partitions too
set channel [open flow/sdc/$level.func.sdc]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay\s*$} $constraints -> late_derate]} {
  utl::error FLW 252 "No late cell derate in flow/sdc/$level.func.sdc."
}

# The top's register clock pins at SS, late arrival as the flat check takes it, and the
# partitions' registers at their pins
set top_arrival {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|cmc_)} [get_property $cell ref_name]]} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} { utl::error FLW 253 "No clock arrival at [get_full_name $pin]." }
  set name [[sta::sta_to_db_inst $cell] getName]
  dict set top_arrival $name $late
  dict set top_pin $name $pin
}
set partitions {}
set partition_sum 0.0
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set clock [$inst findITerm clk]
  if {$clock eq "NULL"} { utl::error FLW 253 "Partition [$inst getName] has no clk pin." }
  set pin [get_pins [$inst getName]/clk]
  set at_pin [get_property $pin arrival_max_rise]
  set name [$master getName]
  if {![dict exists $partitions $name]} {
    dict set partitions $name [list [register_count $name] [view_midpoint $name clk]]
  }
  lassign [dict get $partitions $name] count midpoint
  set estimate [expr {$at_pin + $late_derate * $midpoint}]
  utl::info FLW 254 [format "Partition %s: clock pin at %.1f ps, %d registers at about %.1f ps at SS." \
    [$inst getName] $at_pin $count $estimate]
  set partition_sum [expr {$partition_sum + $count * $estimate}]
  incr partition_count $count
}
if {$partition_count == 0} { utl::error FLW 253 "No partitions found." }

# The top's registers on port paths, found as the flat check finds the top's: fed by one of the
# top's input ports or feeding one of its output ports. The clocks and the scan enable are left
# out.
set inward {}
foreach port [all_inputs] {
  if {![regexp {^(clk|pclk|scan_en)$} [get_full_name $port]]} { lappend inward $port }
}
set at_ports {}
foreach cell [concat [get_fanout -from $inward -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  if {[get_property $cell is_hierarchical]} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $top_arrival $name]} { dict set at_ports $name 1 }
}
if {![dict size $at_ports]} { utl::error FLW 253 "No top register found on a port path." }

# The clock buffers between a register and the root, nearest first
proc clock_path {name} {
  global block
  set path {}
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    lappend path $inst
    set net [$input getNet]
  }
  return $path
}

# Whether a clock buffer drives a partition's clock pin below it, and the top's port registers
# below it
proc below {inst} {
  set partitions 0
  set registers {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [$load getMaster]
      if {[$master isBlock]} { incr partitions; continue }
      set output ""
      foreach other [$load getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] } }
      if {[string match {*BUF*} [$master getName]] || [string match ICG* [$master getName]]} {
        if {$output ne ""} { lappend nets $output }
      } else {
        lappend registers [$load getName]
      }
    }
  }
  return [list $partitions $registers]
}

proc mean_arrival {} {
  global top_arrival partition_sum partition_count
  set sum $partition_sum
  dict for {name late} $top_arrival { set sum [expr {$sum + $late}] }
  return [expr {$sum / ($partition_count + [dict size $top_arrival])}]
}
proc update_arrivals {} {
  global top_arrival top_pin
  dict for {name pin} $top_pin {
    dict set top_arrival $name [get_property $pin arrival_max_rise]
  }
}

set mean [mean_arrival]
utl::info FLW 255 [format "Whole design at SS: %d partition and %d top registers, mean %.1f ps; %d top registers on port paths; window %.1f ps, trigger %.1f ps." \
  $partition_count [dict size $top_arrival] $mean [dict size $at_ports] $window $trigger]

set swapped {}
set refused {}
for {set round 1} {$round <= 400} {incr round} {
  set mean [mean_arrival]
  set latest ""
  set latest_arrival -1e12
  dict for {name flag} $at_ports {
    set late [dict get $top_arrival $name]
    if {$late > $latest_arrival && ![dict exists $refused $name]} {
      set latest $name
      set latest_arrival $late
    }
  }
  if {$latest eq "" || $latest_arrival <= $mean + $trigger} break
  set taken ""
  foreach inst [clock_path $latest] {
    set master [[$inst getMaster] getName]
    if {$master ne $clock_buffers} continue
    lassign [below $inst] partition_pins registers
    if {$partition_pins} break
    # Every port register under the buffer must stay within the margin after the swap, which
    # gains at most a fifth of the buffer's own delay
    set gain [expr {0.2 * ([get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise])}]
    set early 1e12
    foreach register $registers {
      if {[dict exists $at_ports $register]} { set early [expr {min($early, [dict get $top_arrival $register])}] }
    }
    if {$early - $gain < $mean - $trigger} continue
    set taken $inst
    break
  }
  if {$taken eq ""} {
    dict set refused $latest 1
    utl::warn FLW 256 [format "%s at %+.1f ps from the mean has no clock buffer left to swap." $latest [expr {$latest_arrival - $mean}]]
    continue
  }
  replace_cell [$taken getName] $fast_buffer
  lappend swapped [$taken getName]
  # A swap drops the parasitics of the nets on the swapped cell: annotate again
  read_spef $::env(SPEF)
  update_arrivals
  utl::info FLW 257 [format "Round %d: %s at %+.1f ps from the mean; %s swapped to %s, now %+.1f ps." $round $latest \
    [expr {$latest_arrival - $mean}] [$taken getName] $fast_buffer [expr {[dict get $top_arrival $latest] - [mean_arrival]}]]
}

set mean [mean_arrival]
set offsets [lmap name [dict keys $at_ports] {expr {[dict get $top_arrival $name] - $mean}}]
set channel [open $::env(PLAN) w]
foreach name $swapped { puts $channel "upsize $name" }
close $channel
utl::info FLW 258 [format "Flat clock plan at SS: mean %.1f ps, top port registers %+.1f to %+.1f ps from it against a window of %.1f ps; %d clock buffers to swap to %s, %d registers left over the trigger." \
  $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $window [llength $swapped] $fast_buffer [dict size $refused]]
