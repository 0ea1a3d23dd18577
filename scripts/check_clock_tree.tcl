# Flat clock tree check

set corner $::env(CORNER)
set report_file $::env(REPORT)
set with_parasitics [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"}]
source flow/config/common.tcl
puts "check_clock_tree: flat design at $corner"
set failures 0

proc fail {message} {
  global failures
  puts "check_clock_tree: FAIL $message"
  incr failures
}
proc verdict {} {
  global failures
  if {$failures} {
    puts "check_clock_tree: FAIL ($failures problems)"
    exit 1
  }
  puts "check_clock_tree: PASS"
  exit 0
}

# Locate each level's netlist and parasitics
# A level's files come from its sign-off folder (layout/final.v, parasitics/SS.spef) unless
# SIGNOFF_LEVEL names another folder or NETLIST_LEVEL another netlist. Sign-off names the
# parasitics after the kit's corners, in capitals.
foreach level {cmc_top cmc_bank cmc_writeback} {
  set folder build/signoff/$level
  if {[info exists ::env(SIGNOFF_$level)]} { set folder $::env(SIGNOFF_$level) }
  set netlist($level) $folder/layout/final.v
  if {[info exists ::env(NETLIST_$level)]} { set netlist($level) $::env(NETLIST_$level) }
  set spef($level) $folder/parasitics/[string toupper $corner].spef
  set needed [list $netlist($level)]
  if {$with_parasitics} { lappend needed $spef($level) }
  foreach file $needed {
    if {![file readable $file]} { fail "$level: cannot read $file" }
  }
}
if {$failures} verdict

# Read the corner's libraries
# The SRAMs have a typical view only, which serves both corners.
set kit_corner [dict get {ss SS ff FF} $corner]
foreach vt $vt_tags {
  foreach lib [cell_libs $kit_corner $vt] {
    read_liberty $lib
  }
}
set sram_cells {}
foreach partition {cmc_bank cmc_writeback} {
  source flow/config/$partition.tcl
  lappend sram_cells {*}$macro_cells
}
foreach cell [lsort -unique $sram_cells] {
  read_liberty $lib_dir/$cell.lib
}

# Link the top with the partitions' netlists
foreach level {cmc_bank cmc_writeback cmc_top} {
  puts "check_clock_tree: reading $netlist($level)"
  read_verilog $netlist($level)
}
link_design cmc_top
set partition_instances {}
foreach partition {cmc_bank cmc_writeback} {
  foreach inst [get_cells -quiet -filter "ref_name == $partition" *] {
    lappend partition_instances [get_full_name $inst]
  }
}
puts "check_clock_tree: partition instances [lsort $partition_instances]"
if {[llength $partition_instances] != 5} {
  fail "the top holds [llength $partition_instances] partition instances, not 5"
}

# Constrain and propagate the clocks
read_sdc flow/sdc/cmc_top.func.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {abs($period - 943) > 0.5} {
  fail "clk has a period of $period, not the specification's 943 ps"
}

# Annotate each level's parasitics. With STITCHED (a folder, {corner} replaced by SS or FF) the
# files of scripts/stitch_spef.py are read, as the flat timing reads them: there a net that
# crosses a partition's edge is one network in the top's file.
set stitched ""
if {[info exists ::env(STITCHED)]} {
  set stitched [string map [list {{corner}} [string toupper $corner]] $::env(STITCHED)]
}
if {$with_parasitics && $stitched ne ""} {
  foreach file [concat cmc_top $partition_instances] {
    if {![file readable $stitched/$file.spef]} {
      puts "check_clock_tree: FAIL cannot read $stitched/$file.spef"
      exit 1
    }
  }
  puts "check_clock_tree: reading $stitched/cmc_top.spef"
  read_spef $stitched/cmc_top.spef
  foreach inst $partition_instances {
    puts "check_clock_tree: reading $stitched/$inst.spef for $inst"
    read_spef -path $inst $stitched/$inst.spef
  }
} elseif {$with_parasitics} {
  puts "check_clock_tree: reading $spef(cmc_top)"
  read_spef $spef(cmc_top)
  foreach inst $partition_instances {
    set level [get_property [get_cells $inst] ref_name]
    puts "check_clock_tree: reading $spef($level) for $inst"
    read_spef -path $inst $spef($level)
  }
} else {
  puts "check_clock_tree: note no parasitics are read, so the figures are a trial of the script only"
}

# Gather register and SRAM clock pins by clock and group
# all_registers includes the SRAMs, whose clk pins are register clocks in their Liberty.
set arrivals {}
set group_of {}
set clock_of {}
set pin_of_inst {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_full_name $clocks]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    fail "$name has no clock arrival"
    continue
  }
  set group [lindex [split $name /] 0]
  if {$group ni $partition_instances} { set group top }
  dict set arrivals $name $late
  dict set group_of $name $group
  dict set clock_of $name $clock
  dict set pin_of_inst [get_full_name [get_cells -of_objects $pin]] $name
}
puts "check_clock_tree: [dict size $arrivals] register and SRAM clock pins"

# Find the registers on port paths
# These are the registers fed by a port of the top or of a partition, and those that feed one.
# The clock and the scan enable are left out: their fanout reaches every register.
proc port_pins {inst direction} {
  set pins {}
  foreach pin [get_pins -quiet -filter "direction == $direction" $inst/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|pclk|scan_en)$} $port]} continue
    lappend pins $pin
  }
  return $pins
}
set outward {}
set inward {}
foreach inst $partition_instances {
  lappend inward {*}[port_pins $inst input]
  lappend outward {*}[port_pins $inst output]
}
foreach port [all_inputs] {
  if {[regexp {^(clk|pclk|scan_en)$} [get_full_name $port]]} continue
  lappend inward $port
}
lappend outward {*}[all_outputs]
set at_ports {}
foreach inst [get_fanout -from $inward -flat -endpoints_only -only_cells] {
  set name [get_full_name $inst]
  if {[dict exists $pin_of_inst $name]} { dict set at_ports [dict get $pin_of_inst $name] 1 }
}
foreach inst [get_fanin -to $outward -flat -startpoints_only -only_cells] {
  set name [get_full_name $inst]
  if {[dict exists $pin_of_inst $name]} { dict set at_ports [dict get $pin_of_inst $name] 1 }
}
puts "check_clock_tree: [dict size $at_ports] registers on port paths"

# Write every pin's arrival
set channel [open $report_file w]
puts $channel [format "%-10s %-6s %-5s %10s  %s" group clock port arrival pin]
foreach name [lsort [dict keys $arrivals]] {
  puts $channel [format "%-10s %-6s %-5s %10.1f  %s" [dict get $group_of $name] [dict get $clock_of $name] \
    [expr {[dict exists $at_ports $name] ? "yes" : "no"}] [dict get $arrivals $name] $name]
}
close $channel
puts "check_clock_tree: arrivals of every pin in $report_file"

# Summarize each clock and group, and hold port registers to the mean
# The specification gives no skew limit, so the sign-off rule for ASAP7 is taken: a register on a
# port path lies within 5% of the period or 30 ps, whichever is larger, of the clock's mean arrival
# at the registers and SRAMs. Across the hierarchy it is applied to every level's port registers.
foreach clock [lsort -unique [dict values $clock_of]] {
  set clock_period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $clock_period, 30.0)}]
  set pins [dict keys [dict filter $clock_of value $clock]]
  set values [lmap name $pins {dict get $arrivals $name}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "check_clock_tree: %s at %s, %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, bar %.1f ps" \
    $clock $corner [llength $pins] $low $high $mean [expr {$high - $low}] $bar]
  set by_group {}
  foreach name $pins {
    dict lappend by_group [dict get $group_of $name] [dict get $arrivals $name]
  }
  foreach group [concat top [lsort $partition_instances]] {
    if {![dict exists $by_group $group]} continue
    set members [dict get $by_group $group]
    set group_mean [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
    set group_low [tcl::mathfunc::min {*}$members]
    set group_high [tcl::mathfunc::max {*}$members]
    puts [format "check_clock_tree:   %-12s %6d pins, insertion %7.1f to %7.1f ps, mean %7.1f ps, skew %6.1f ps" \
      $group [llength $members] $group_low $group_high $group_mean [expr {$group_high - $group_low}]]
    if {abs($group_mean - $mean) > $bar} {
      fail [format "%s on %s: the mean insertion %.1f ps is %.1f ps from the clock's mean" $group $clock $group_mean [expr {$group_mean - $mean}]]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach name $pins {
    if {![dict exists $at_ports $name]} continue
    incr count
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$offset > $bar} { incr over }
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin $name
    }
  }
  if {$count == 0} {
    puts "check_clock_tree: note no port register on $clock"
  } elseif {$over} {
    fail [format "%s: %d of %d port registers lie beyond %.1f ps of the mean, worst %s at %.1f ps off" \
      $clock $over $count $bar $worst_pin $worst]
  } else {
    puts [format "check_clock_tree: ok   %s: %d port registers within %.1f ps of the mean, worst %.1f ps off (%s)" \
      $clock $count $bar $worst $worst_pin]
  }
}

verdict
