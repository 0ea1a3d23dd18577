# Constraint, macro and supply check on a placed database

set mode $::env(MODE)
set db_file $::env(DB)
source flow/load.tcl
puts "check_design: $level in $mode, reading $db_file"
read_db $db_file
set failures 0

proc fail {message} {
  global failures
  puts "check_design: FAIL $message"
  incr failures
}

# Fail on any object query in the constraints that finds nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} { fail "COMMAND $args matches nothing" }
    return $found
  }]
}
read_constraints $mode
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

# Every endpoint has a clock and a constraint
set report $out/check_design.$mode.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set file [open $report]
set text [read $file]
close $file
if {[string trim $text] ne ""} {
  puts $text
  fail "check_setup reports problems (see $report)"
}

# Macros lie in the core, apart, in an orientation their symmetry allows
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {![$inst isFixed]} { fail "macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  set orient [$inst getOrient]
  if {($orient in {MY R180} && ![$master getSymmetryY]) || ($orient in {MX R180} && ![$master getSymmetryX]) ||
      ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
    fail "macro [$inst getName] is in $orient, which its symmetry does not allow"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin is on its net, and each net reaches every instance
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$loose < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
      incr loose
    }
  }
}
# Before legalization the cells sit off the rails, so only the grid itself can be traced then
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {($y - [$core yMin]) % $row_height} { incr off_rows }
}
set grid_args {}
if {$off_rows} {
  puts "check_design: note $off_rows cells are not legalized yet, so the grid is traced without them"
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $out/check_design.$net.rpt} message]} {
    fail "supply $net: $message"
  }
}

if {$failures} {
  puts "check_design: FAIL ($failures problems)"
  exit 1
}
puts "check_design: PASS"
