# Top clock trunk

# Place the trunk's BUFx12s in the top logic only. The core clock enters in the middle of the
# north edge, over the channel between banks 1 and 2. The ingress band's tree and the banks' two
# chains start at the pin, and a drop down that channel feeds the spine, the writeback
# partition's pin under the spine's middle and, round the writeback partition's west end, the
# backing-store strip.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_buffers]
set trunk_index 0

# Create one trunk buffer at x y (um) on the input net, and return its output net
proc trunk_buffer {x y input} {
  global block trunk_master trunk_index site_width row_height
  set inst [odb::dbInst_create $block $trunk_master clktrunk_$trunk_index]
  set output [odb::dbNet_create $block clktrunk_${trunk_index}_net]
  $output setSigType CLOCK
  incr trunk_index
  $inst setLocation [expr {round(round($x / $site_width) * $site_width * 1000)}] \
    [expr {round(round($y / $row_height) * $row_height * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Chain trunk buffers through a list of x y points in um
proc trunk_chain {input points} {
  foreach {x y} $points { set input [trunk_buffer $x $y $input] }
  return $input
}

# Read a partition's clock insertion delay at one corner from its view, in seconds: the cell_rise
# values of the clock pin's min_clock_tree_path and max_clock_tree_path groups
proc view_insertion {master pin corner} {
  global view_suffix
  set path build/$master/$master$view_suffix.$corner.lib
  if {![file readable $path]} { utl::error FLW 171 "No $corner view $path for $master." }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} { utl::error FLW 172 "No time unit in $path." }
  set pattern [string map [list PIN $pin] {pin\s*\(\s*"?PIN"?\s*\)\s*\{}]
  if {![regexp -indices $pattern $text found]} { utl::error FLW 172 "No pin $pin in $path." }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*(pin|bus|bundle)\s*\(} $text next]} { set text [string range $text 0 [lindex $next 0]] }
  set insertion {}
  foreach group [split [regsub -all {timing\s*\(\s*\)} $text \x01] \x01] {
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*"?SIDE_clock_tree_path"?\s*;}]
      if {![regexp $pattern $group]} continue
      if {[regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $group -> value]} {
        dict set insertion $side [expr {$value * [dict get {ps 1e-12 ns 1e-9} $unit]}]
      }
    }
  }
  foreach side {min max} {
    if {![dict exists $insertion $side]} { utl::error FLW 172 "No ${side}_clock_tree_path cell_rise on $master $pin in $path." }
  }
  return $insertion
}

# Collect the core clock's sinks, then take them off the pin's net
set root_net [$block findNet clk]
set bank_pins {}
set writeback_pin ""
set gates {}
set registers {}
foreach term [$root_net getITerms] {
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "cmc_writeback"} { set writeback_pin $term } else { lappend bank_pins $term }
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $term
  } else {
    lappend registers $term
  }
}
if {[llength $bank_pins] != 4 || $writeback_pin eq ""} {
  utl::error FLW 170 "Found [llength $bank_pins] bank clock pins on clk, and the writeback clock pin [expr {$writeback_pin eq "" ? "missing" : "present"}]."
}

# Balance each partition on the midpoint of its view's insertion delay, at both corners. The
# writeback partition was balanced on its minimum up to run 047, since its outputs drive the
# strip's registers with no logic between; but its view's minimum is one register that hangs
# high in a gate's branch, 45 ps ahead of the branch, and its port registers lie 33 to 64 ps
# after it at SS (run 048, on the balanced tree), so that on the minimum they arrived up to 70 ps
# after the banks' registers in the flat clock tree check of run 047. On the midpoint they arrive
# with the strip's registers or after them, which keeps hold into the strip.
set insertion {}
foreach term [concat $bank_pins $writeback_pin] {
  set master [[[$term getInst] getMaster] getName]
  if {[dict exists $insertion $master]} continue
  foreach view_corner {ss ff} {
    set view [view_insertion $master [[$term getMTerm] getName] $view_corner]
    set min [dict get $view min]
    set max [dict get $view max]
    set balance [expr {($min + $max) / 2}]
    dict set insertion $master $view_corner $balance
    utl::info FLW 173 [format "Clock insertion of %s at %s: %.1f to %.1f ps, balanced on %.1f ps." \
      $master [string toupper $view_corner] [expr {$min * 1e12}] [expr {$max * 1e12}] [expr {$balance * 1e12}]]
  }
}

foreach term [concat $bank_pins $writeback_pin $gates $registers] { $term disconnect }

# Find the bands from the partitions
set writeback_box [[$writeback_pin getInst] getBBox]
set bank_bottom 1e12
foreach term $bank_pins { set bank_bottom [expr {min($bank_bottom, [[[$term getInst] getBBox] yMin] / 1000.0)}] }
set bank_top [expr {[[[[lindex $bank_pins 0] getInst] getBBox] yMax] / 1000.0}]
set die_width [expr {[[$block getDieArea] xMax] / 1000.0}]
set die_height [expr {[[$block getDieArea] yMax] / 1000.0}]
set center [expr {$die_width / 2}]
set ingress_y [expr {($bank_top + $die_height) / 2}]
set spine_y [expr {([$writeback_box yMax] / 1000.0 + $bank_bottom) / 2}]
set strip_y [expr {[$writeback_box yMin] / 2000.0}]

# Start at a root buffer in the ingress band, under the pin
set clock_box [[$block findBTerm clk] getBBox]
set clock_pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2000.0}]
if {abs($clock_pin_x - $center) > 10} {
  utl::error FLW 177 [format "The clk pin stands at x %.1f um, not over the channel at %.1f um." $clock_pin_x $center]
}
set root [trunk_buffer $center $ingress_y $root_net]
set ingress $root

# Drop down the channel between banks 1 and 2 into the spine
set spine [trunk_chain $root [list $center [expr {$bank_top - 10}] $center [expr {($bank_top + $bank_bottom) / 2}] \
  $center $spine_y]]

# Drive the writeback partition's pin, which stands right under the spine's middle
lassign [$writeback_pin getAvgXY] found pin_x pin_y
set writeback_net [trunk_buffer [expr {$pin_x / 1000.0}] $spine_y $spine]
$writeback_pin connect $writeback_net

# Go round the writeback partition's west end to the strip, where the backing-store gates stand.
# The global router took a drop straight over the partition round its east end instead, 344 um
# of wire for 77, which clocked the strip 200 ps late.
set round_x [expr {[$writeback_box xMin] / 1000.0 - 6}]
set strip [trunk_chain $spine [list [expr {($round_x + $center) / 2}] $spine_y $round_x $spine_y \
  $round_x [expr {($spine_y + $strip_y) / 2}] $round_x $strip_y \
  [expr {($round_x + $center) / 2}] $strip_y $center $strip_y]]
foreach term $gates { $term connect $strip }

# Run the banks' clock along the ingress band in two chains, west and east of the pin, so that it
# reaches the bank pins a bank's insertion delay ahead of the top registers. Each bank hangs on
# the station nearest its pin.
set stations [list $center $root]
foreach direction {-1 1} {
  set bank_net $root
  for {set x [expr {$center + $direction * 58}]} {$x > 30 && $x < $die_width - 30} {set x [expr {$x + $direction * 58}]} {
    set bank_net [trunk_buffer $x $ingress_y $bank_net]
    lappend stations $x $bank_net
  }
}
foreach term $bank_pins {
  set pin_x [expr {[lindex [$term getAvgXY] 1] / 1000.0}]
  set best_distance 1e12
  foreach {x net} $stations {
    if {abs($x - $pin_x) < $best_distance} {
      set station $net
      set best_distance [expr {abs($x - $pin_x)}]
    }
  }
  $term connect $station
}
# Spread the ingress band's registers over eight taps of a binary tree
set quarter [expr {$die_width / 4}]
set taps {}
foreach half {-1 1} {
  set branch [trunk_buffer [expr {$center + $half * $quarter}] $ingress_y $ingress]
  foreach side {-1 1} {
    set x [expr {$center + $half * $quarter + $side * $quarter / 2}]
    set twig [trunk_buffer $x $ingress_y $branch]
    foreach leaf {-1 1} {
      lappend taps [expr {$x + $leaf * $quarter / 4}] [trunk_buffer [expr {$x + $leaf * $quarter / 4}] $ingress_y $twig]
    }
  }
}

# Hang each register on the ingress tap nearest to it, or on the strip's own tap. A strip register
# more than 40 um from the strip's tap gets a tap of its own beside it: the strip's tap has only
# a handful of plain registers, which the tree builder hangs on one leaf buffer, and
# store_req_credit, placed at the writeback partition's credit pin 82 um west of that buffer,
# read 101.2 ps of clock slew at TT against sign-off's 60 ps (run 044).
set strip_tap [trunk_buffer $center $strip_y $strip]
set strip_taps [list $strip_tap]
# Registers in the channels beside the partition count as the strip's too: the nearest ingress tap
# lies 200 um north of them, and the clear command's registers, placed at the partition's west
# edge, ended on the root net when the tree builder was given them from there (run 049).
set strip_top [expr {[$writeback_box yMax] / 1000.0}]
set own_taps {}
foreach term $registers {
  lassign [$term getAvgXY] found x y
  if {$y / 1000.0 < $strip_top} {
    if {abs($x / 1000.0 - $center) > 40} {
      # Share a tap with registers within 20 um
      set own_tap ""
      foreach {tap_x net} $own_taps {
        if {abs($x / 1000.0 - $tap_x) < 20} { set own_tap $net }
      }
      if {$own_tap eq ""} {
        set own_tap [trunk_buffer [expr {$x / 1000.0}] $strip_y $strip]
        lappend own_taps [expr {$x / 1000.0}] $own_tap
        lappend strip_taps $own_tap
      }
      $term connect $own_tap
      utl::info FLW 178 [format "Strip register %s at x %.1f um hangs on the clock tap %s beside it." [[$term getInst] getName] [expr {$x / 1000.0}] [$own_tap getName]]
    } else {
      $term connect $strip_tap
    }
    continue
  }
  set best ""
  set best_distance 1e12
  foreach {tap_x net} $taps {
    if {abs($x / 1000.0 - $tap_x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($x / 1000.0 - $tap_x)}]
    }
  }
  $term connect $best
}
# Take off the taps that no register is nearest to, which would drive nothing: the east end's
# tap clktrunk_30 did in run 047
set kept {}
foreach {tap_x net} $taps {
  set loads 0
  foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
  if {$loads} {
    lappend kept $tap_x $net
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  utl::info FLW 179 [format "Removed ingress tap %s at x %.1f um, which no register is nearest to." [$driver getName] $tap_x]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set taps $kept

# APB clock tree. The builder's H-tree hung APB registers up to 90 um from their leaf buffers,
# since they stand in three groups (the west edge, the channel between banks 0 and 1 and the
# ingress band), and their clock pins read up to 172.7 ps at TT against 60 ps (run 049). Each
# 20 um square of registers gets its own leaf BUFx12 at their centre instead, at most 24
# registers a leaf, and one root BUFx12 at the leaves' centre drives them all.
set pclk [$block findNet pclk]
set squares {}
foreach term [$pclk getITerms] {
  if {![$term isInputSignal]} continue
  lassign [$term getAvgXY] found x y
  dict lappend squares [list [expr {int($x / 20000)}] [expr {int($y / 20000)}]] [list $x $y $term]
}
set pclk_leaves {}
dict for {square sinks} [lsort -stride 2 -index 0 $squares] {
  set sinks [lsort -integer -index 0 $sinks]
  set count [expr {int(ceil([llength $sinks] / 24.0))}]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / 1000.0}]
    set index [expr {[llength $pclk_leaves] / 4}]
    set leaf [odb::dbInst_create $block $trunk_master pclk_leaf_$index]
    set net [odb::dbNet_create $block pclk_leaf_${index}_net]
    $net setSigType CLOCK
    $leaf setLocation [expr {round(round($x / $site_width) * $site_width * 1000)}] \
      [expr {round(round($y / $row_height) * $row_height * 1000)}]
    $leaf setPlacementStatus PLACED
    foreach sink $group {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $net
    }
    [$leaf findITerm Y] connect $net
    lappend pclk_leaves $leaf $x $y [llength $group]
  }
}
set root_x [expr {[tcl::mathop::+ {*}[lmap {leaf x y count} $pclk_leaves {set x}]] / ([llength $pclk_leaves] / 4)}]
set root_y [expr {[tcl::mathop::+ {*}[lmap {leaf x y count} $pclk_leaves {set y}]] / ([llength $pclk_leaves] / 4)}]
set pclk_root [trunk_buffer $root_x $root_y $pclk]
foreach {leaf x y count} $pclk_leaves {
  [$leaf findITerm A] connect $pclk_root
  utl::info FLW 180 [format "APB clock leaf %s at %.1f %.1f um: %d registers." [$leaf getName] $x $y $count]
}
utl::info FLW 181 [format "APB clock root at %.1f %.1f um drives %d leaves." $root_x $root_y [expr {[llength $pclk_leaves] / 4}]]

# Build the leaves below the taps and the gates
set leaf_nets {}
foreach net $strip_taps { lappend leaf_nets [$net getName] }
foreach {tap_x net} $taps { lappend leaf_nets [$net getName] }
foreach term $gates {
  foreach output [[$term getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend leaf_nets [[$output getNet] getName] }
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

# Pad each branch with BUFx12s until its registers arrive with the latest branch, at SS and FF
# together. Branches are the ingress taps, the strip's tap, each backing-store gate and each
# partition pin, whose registers arrive the balanced insertion delay after it. A branch gets the
# count that leaves the smaller of its two worst misses; one BUFx12 stacked on another adds about
# 27 ps at SS and 13.5 ps at FF (run 037, the writeback partition's own delay buffers). Padding
# one branch unloads its trunk net and speeds up its neighbours, so the padding is measured and
# applied twice.
proc pad_branches {{apply 1}} {
  global taps strip_taps gates bank_pins writeback_pin insertion
  estimate_parasitics -placement
  set branches {}
  foreach {tap_x net} $taps { dict set branches [[$net getFirstOutput] getInst] {} }
  foreach net $strip_taps { dict set branches [[$net getFirstOutput] getInst] {} }
  foreach term $gates { dict set branches [$term getInst] {} }
  set register_latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $register_latency {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[dict exists $branches $driver]} break
      set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    if {$net ne "NULL"} { dict lappend branches $driver $corners }
  }
  set arrivals {}
  dict for {driver times} $branches {
    if {![llength $times]} continue
    set means {}
    foreach corner {ss ff} {
      set values [lmap time $times {dict get $time $corner}]
      dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    utl::info FLW 174 [format "Clock branch %s: %d registers, mean %.1f ps at SS, %.1f ps at FF." [$driver getName] \
      [llength $times] [expr {[dict get $means ss] * 1e12}] [expr {[dict get $means ff] * 1e12}]]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    lappend arrivals $input $means
  }
  foreach term [concat $bank_pins $writeback_pin] {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set at_pin [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set master [[[$term getInst] getMaster] getName]
    set means {}
    foreach corner {ss ff} {
      dict set means $corner [expr {[dict get $at_pin clk $corner] + [dict get $insertion $master $corner]}]
    }
    utl::info FLW 175 [format "Clock pin %s: registers at %.1f ps at SS, %.1f ps at FF." [[$term getInst] getName] \
      [expr {[dict get $means ss] * 1e12}] [expr {[dict get $means ff] * 1e12}]]
    lappend arrivals $term $means
  }
  if {!$apply} return
  set pad_delay {ss 27e-12 ff 13.5e-12}
  set latest {}
  foreach corner {ss ff} {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap means [dict values $arrivals] {dict get $means $corner}]]
  }
  set counts {}
  dict for {term means} $arrivals {
    set best 0
    set best_miss 1e12
    set most [expr {round(([dict get $latest ff] - [dict get $means ff]) / [dict get $pad_delay ff])}]
    for {set count 0} {$count <= $most} {incr count} {
      set miss 0
      foreach corner {ss ff} {
        set left [expr {[dict get $latest $corner] - [dict get $means $corner] - $count * [dict get $pad_delay $corner]}]
        set miss [expr {max($miss, abs($left))}]
      }
      if {$miss < $best_miss} {
        set best $count
        set best_miss $miss
      }
    }
    dict set counts $term $best
  }

  # Move the padding that every load of a trunk net shares ahead of the net's driver
  set nets {}
  dict for {term count} $counts { dict lappend nets [$term getNet] $term }
  dict for {net terms} $nets {
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads != [llength $terms]} continue
    set shared [tcl::mathfunc::min {*}[lmap term $terms {dict get $counts $term}]]
    if {$shared == 0} continue
    foreach term $terms { dict incr counts $term [expr {-$shared}] }
    dict set counts [[[$net getFirstOutput] getInst] findITerm A] $shared
  }

  # Insert the padding buffers at each branch's input
  dict for {term count} $counts {
    if {$count == 0} continue
    set net [$term getNet]
    $term disconnect
    lassign [$term getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} { set net [trunk_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net] }
    $term connect $net
    utl::info FLW 176 "Padded the clock of [[$term getInst] getName] with $count buffers."
  }
}
set_propagated_clock [all_clocks]
pad_branches
pad_branches
# Log where each branch ends up
pad_branches 0

# Estimate the parasitics once more after the last edit, or repair_clock_nets stops with
# EST-0104, and leave the clocks ideal for the rest of the step
estimate_parasitics -placement
unset_propagated_clock [all_clocks]
