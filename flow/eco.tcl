# Routed repair: SLVT swaps for setup, then slew, setup and hold repair with the new and moved
# cells' nets routed again. ECO_FROM and ECO_STAGE name the database that it reads and the
# stage that it writes (6_2_droute and 6_3_eco unless given); with ECO_CLOCK_PLAN it first
# applies the clock repairs that flow/eco_clock_plan.tcl wrote.

source flow/load.tcl
set eco_from 6_2_droute
set eco_stage 6_3_eco
set eco_slew_margin 5
# The writeback partition's repair stages keep to swaps that keep every footprint where they
# can: up to run 047 its incremental route stopped on a scan enable pin with no access point
# (DRT-1231, run 043), so any new cell cost a route of every net in a session of its own
# (below). Its slew margin is 2% where make gives none, on extracted wires
# that sign-off extracts afresh with the same rules; the SLVT twin of net2461's driver leaves
# that net's pins at 312.3 ps against the 320 ps limit at SS (2.4% under), and no other pin is
# over 313.6 ps.
if {$level eq "cmc_writeback"} { set eco_slew_margin 2 }
if {[info exists ::env(ECO_FROM)]} { set eco_from $::env(ECO_FROM) }
if {[info exists ::env(ECO_STAGE)]} { set eco_stage $::env(ECO_STAGE) }
if {[info exists ::env(ECO_SLEW_MARGIN)]} { set eco_slew_margin $::env(ECO_SLEW_MARGIN) }
read_stage $out/$eco_from.odb
set ::clock_tree_built 1

# Time on the wires extracted in a session of their own, since extraction drops the router's
# patches from the database that this stage writes
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
# Read the constraints on the extracted wires, so that every port delay refers to the register
# nearest the mean clock arrival as sign-off picks it. Read before the parasitics, the writeback
# partition's reference read 308.9 ps at SS where sign-off's read 324.1 ps, and its inputs met
# setup by 10.5 ps here and missed it by 4.7 ps in sign-off (run 043). Read twice, the delays
# would add (-add_delay), so they are read once, here.
read_constraints func
report_stage ${eco_stage}_before

# Paths that end under the target get their LVT cells swapped for the SLVT twins, which have
# the same footprint and pins, so no wire moves. The swaps come before the global router starts
# to track changes (below): it takes every net of a cell whose master changes while it tracks as
# changed, and its incremental end removes those nets' wires and gives them new guides. In the
# writeback partition's routed repair of run 042 the 1,318 swaps thus sent every net on those
# cells back to the detailed router, which stopped on a scan enable pin among them (DRT-1231)
# three times. A cell whose hold slack is under the floor keeps its flavour, and registers keep
# theirs: in the bank's routed repair of run 039 the router found no access point on the scan
# pins of swapped flops (DRT-1231). The walk stops at the capturing register, so the clock tree
# is left alone.
set setup_target_ps 10.0
set hold_floor_ps 20.0
set swapped 0
proc sequential {cell} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]
}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_target_ps \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set candidates {}
  foreach path_end $ends {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} break
      if {[sequential $cell]} {
        if {[get_property $pin direction] eq "input"} break
        continue
      }
      dict set candidates [get_full_name $cell] 1
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_L$} $master -> stem]} continue
    if {[get_lib_cells -quiet */${stem}_SL] eq ""} continue
    set hold [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_min]
    if {$hold < $hold_floor_ps} continue
    replace_cell $name ${stem}_SL
    incr count
  }
  incr swapped $count

  # Annotate again, since a swap drops the parasitics of the nets on the swapped cell
  foreach corner $corners {
    read_spef -corner $corner $out/$eco_from.spef
  }
  utl::info FLW 160 [format "Round %d: %d endpoints under %.0f ps, %d cells swapped to SLVT, setup WNS %.1f ps, hold WNS %.1f ps." \
    $round [llength $ends] $setup_target_ps $count [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$count == 0} break
}
utl::info FLW 161 "$swapped cells swapped to SLVT in all."

# A net with pins over their slew limit on the extracted wires first gets the SLVT twin of its
# driver, which drives harder from the same footprint and pins, so no wire moves; repair_design
# below buffers only what is left. Each pin keeps its own limit (Liberty's, or the 150 ps that a
# partition's view gives its inputs at the top), and a driver whose hold slack is under the floor
# keeps its flavour. In run 042 the writeback partition's repair buffered net2461 for four pins at
# 322.1 to 323.1 ps (limit 320 ps at SS), and the route of that net stopped (DRT-1231).
proc max_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}
set slew_swapped 0
set slew_drivers {}
foreach pin_name [max_slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::warn FLW 175 "The slew report names $pin_name, which the timer does not find; its driver is not swapped."
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
  }
}
dict for {name driver} $slew_drivers {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_L$} $master -> stem] || [get_lib_cells -quiet */${stem}_SL] eq ""} continue
  if {[sequential [get_cells $name]]} continue
  if {[get_property [get_pins $driver] slack_min] < $hold_floor_ps} continue
  replace_cell $name ${stem}_SL
  incr slew_swapped
}
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
utl::info FLW 174 "[dict size $slew_drivers] drivers of nets over the slew limit, $slew_swapped swapped to SLVT, [llength [max_slew_violators]] pins left over it."

# With ECO_SWAP_ONLY the stage ends here: the swaps keep every cell's footprint and pins, so the
# routed wires stand as they are
if {[info exists ::env(ECO_SWAP_ONLY)]} {
  write_db $out/$eco_stage.odb
  report_stage $eco_stage
  exit 0
}

# Track every net that the repair changes in the global router from here on, so that only those
# nets get new guides, and every other net keeps the guide of the global route stage that its
# wires were routed in. A fresh global route of the whole design gave the kept wires guides that
# no longer matched them, and the detailed router then stopped on pins of untouched cells
# (DRT-1231) or ended with markers against the kept wires (the bank's routed repair in run 039).
# Every change below this point, a clock repair, buffer, resize or hold cell, is tracked.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental

# Clock repairs planned at SS in a session of their own: a BUFx12 ahead of each leaf buffer
# whose registers arrive too early, and a stronger driver for each clock net whose register pins
# are slow. The cells that this adds or changes are legalized and routed with the others below.
set clock_changed {}
if {[info exists ::env(ECO_CLOCK_PLAN)]} {
  source flow/config/backend.tcl
  set clock_strong_buffer BUFx16f_ASAP7_75t_L
  # ECO_CLOCK_STRONG names another: the writeback partition's one slow register clock pin reads
  # 59.9 ps at TT behind a BUFx16f SLVT, against a bar of 60 ps (run 043)
  if {[info exists ::env(ECO_CLOCK_STRONG)]} { set clock_strong_buffer $::env(ECO_CLOCK_STRONG) }
  set block [ord::get_db_block]
  set channel [open $::env(ECO_CLOCK_PLAN)]
  set plan [split [string trim [read $channel]] "\n"]
  close $channel
  set padded 0
  foreach line $plan {
    if {$line eq ""} continue
    # Names keep their escapes (clkbuf_..._g_slot\[1\]...), which a list split would drop
    if {![regexp {^(\S+)\s+(\S+)$} $line -> action name]} {
      utl::error FLW 189 "Clock plan line '$line' is not understood."
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 189 "Clock plan names $name, which is not in the database." }
    switch $action {
      pad {
        set input [$inst findITerm A]
        set net [$input getNet]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffers] clkpad_$padded]
        set padded_net [odb::dbNet_create $block clkpad_${padded}_net]
        $padded_net setSigType CLOCK
        lassign [$inst getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        $input disconnect
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $padded_net
        $input connect $padded_net
        lappend clock_changed [$pad getName] $name
        incr padded
      }
      upsize {
        replace_cell $name $clock_strong_buffer
        lappend clock_changed $name
      }
      default { utl::error FLW 189 "Clock plan line '$line' is not understood." }
    }
  }
  global_connect
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out/$eco_from.spef
  }
  utl::info FLW 190 "Clock plan applied: $padded leaf buffers padded, [expr {[llength $plan] - $padded}] drivers upsized."
  report_stage ${eco_stage}_clock
}

# Repair what the extracted wires show: slew and capacitance (a net that met its limits on the
# global route's estimate can miss them routed), then setup, then hold with the delay cells.
# Nets that the repair adds are estimated from placement until the final extraction.
set block [ord::get_db_block]
set layout_before {}
foreach inst [$block getInsts] {
  dict set layout_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

foreach name $clock_changed { dict unset layout_before $name }

# Re-tap a partition pin whose late path passes by it and comes back, from the nearest point of
# its tail of buffers and inverters, with an inverter of its own where the polarity needs one.
# The placer can put a reset tree's inverter among most of its loads, far from the others.
set tap_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set retapped 0
set retap_nets {}

# Collect each partition pin's tail of drivers, last first, before the netlist changes. A path
# lists its pins from the endpoint back.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 200 \
    -endpoint_path_count 1] {
  set pins [[$path_end path] pins]
  set end_term [sta::sta_to_db_pin [lindex $pins 0]]
  if {$end_term eq "NULL" || ![[[$end_term getInst] getMaster] isBlock]} continue
  set tail {}
  foreach pin [lrange $pins 1 end] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || ![$term isOutputSignal]} continue
    lappend tail [list [[$term getInst] getName] [[$term getMTerm] getName]]
    if {![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} break
  }
  lappend candidates [list [[$end_term getInst] getName] [[$end_term getMTerm] getName] \
    [sta::time_sta_ui [$path_end slack]] $tail]
}

foreach candidate $candidates {
  lassign $candidate end_inst end_pin slack tail_names
  set end_term [[$block findInst $end_inst] findITerm $end_pin]
  lassign [$end_term getAvgXY] found end_x end_y
  set tail {}
  foreach item $tail_names {
    lassign $item name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set tail {}; break }
    lappend tail [$inst findITerm $pin]
  }
  if {![llength $tail]} continue

  # Take the earliest driver near the pin
  set tap ""
  set inverter ""
  set inversions 0
  foreach term $tail {
    lassign [$term getAvgXY] found x y
    if {abs($x - $end_x) + abs($y - $end_y) <= $tap_distance} {
      set tap $term
      set tap_inversions $inversions
    }
    if {[string match INV* [[[$term getInst] getMaster] getName]]} {
      incr inversions
      set inverter [[$term getInst] getMaster]
    }
  }
  if {$tap eq "" || $tap eq [lindex $tail 0]} continue

  set net [$tap getNet]
  if {$tap_inversions % 2} {
    set cell [odb::dbInst_create $block $inverter "retap_inv_$retapped"]
    $cell setLocation $end_x $end_y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "retap_net_$retapped"]
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} { $term connect [$tap getNet] }
      if {[$term isOutputSignal]} { $term connect $net }
    }
  }
  utl::info FLW 164 [format "%s/%s re-tapped from %s/%s, slack %.1f ps." \
    $end_inst $end_pin [[$tap getInst] getName] [[$tap getMTerm] getName] $slack]
  set old_net [$end_term getNet]
  $end_term disconnect
  $end_term connect $net
  lappend retap_nets [$net getName] [[$tap getNet] getName] [$old_net getName]
  incr retapped

  # Remove the buffers and inverters left driving nothing
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set next ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set next [$term getNet] }
    }
    utl::info FLW 165 "Removed [$driver getName], which drove nothing."
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    if {$next eq "" || $next eq "NULL"} break
    lappend retap_nets [$next getName]
    set old_net $next
  }
}
if {$retapped} { global_connect }

set_dont_use $place_dont_use
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
# ECO_MAX_SLEW (ps, the slow corner's Liberty max_transition) holds every pin to the limit,
# the hardened partitions' input pins too, whose views carry none: at the top, 1,309 partition
# pins on 407 long nets read over 320 ps at SS after the first routed repair (run 036), where
# the partitions were built for a BUFx4 at each input
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# repair_design times the nets that it repairs on placement estimates, which read a long routed
# net short: with ECO_MAX_SLEW, a driver whose output still reads over the slew limit less the
# margin on the extracted wires gets a stronger cell of its kind, in up to three rounds.
proc stronger_cell {master} {
  if {![regexp {^([A-Z]+[A-Z0-9]*?)x(p?\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> kind size fast flavour]} { return "" }
  set strength [expr {[string match p* $size] ? 0.5 : $size}]
  set best ""
  set best_strength 1e9
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${kind}x(p?\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> other other_fast]} continue
    set barred 0
    foreach pattern $::place_dont_use { if {[string match $pattern $name]} { set barred 1 } }
    if {$barred} continue
    set other_strength [expr {[string match p* $other] ? 0.5 : $other}]
    if {$other_strength >= 2 * $strength && $other_strength < $best_strength} {
      set best $name
      set best_strength $other_strength
    }
  }
  return $best
}
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition [expr {(1 - $eco_slew_margin / 100.0) * $::env(ECO_MAX_SLEW)}] [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      # Only a driver's own pin: a load far along a long net needs a buffer, which repair_design
      # places, and a stronger driver there only loads the net ahead of it
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst findITerm $pin_name] isOutputSignal]} continue
      dict set drivers [$inst getName] [[$inst getMaster] getName]
    }
    if {![dict size $drivers]} break
    set count 0
    dict for {name master} $drivers {
      set stronger [stronger_cell $master]
      if {$stronger eq ""} {
        utl::warn FLW 196 "No stronger cell than $master for $name, which misses the slew limit."
        continue
      }
      replace_cell $name $stronger
      incr count
    }
    foreach corner $corners {
      read_spef -corner $corner $out/$eco_from.spef
    }
    utl::info FLW 197 "Round $round: [dict size $drivers] drivers over the slew limit less $eco_slew_margin%, $count given a stronger cell."
    if {$count == 0} break
  }
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
}

# Repair only what misses by more than a small margin here: the earlier stages kept the
# level's own hold margin, and every new cell costs a pass of the detailed router
set eco_hold_margin_ps 2
repair_hold $eco_hold_margin_ps 5 -setup_margin 0

# The hold misses under the margin at each corner of eco_hold_corners (a level's setting; both
# corners by default). The slow corner binds on input ports: its clock arrives later there
# against the same minimum input delay (run 044: the top's scan_in[13] to a scan input at -9.2 ps
# at SS; run 049: the bank's scan_in[0] at -1.6 ps at SS, which sign-off failed and a search of
# the fast corner alone did not see).
# Each path is returned as its pins, the endpoint first, taken before the next corner's search,
# which frees the path ends of the one before.
proc hold_path_pins {hold_margin} {
  set corners {ss ff}
  if {[info exists ::eco_hold_corners]} { set corners $::eco_hold_corners }
  set paths {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend paths [[$path_end path] pins]
    }
  }
  return $paths
}

# repair_hold can leave a miss that it does not touch: on the bank's global route it inserted
# nothing ahead of u_input_queue.entry[6][31] (RSZ-0064, -9.6 ps), though the net there had 74 ps
# of setup slack, behind a hold buffer that the setup repair had swapped to SLVT. Slow a buffer
# on each such path instead, the one with the most setup slack: first its LVT twin, then the
# hold cells from the smallest, while its setup slack stays at the target or more.
proc slow_path_buffers {hold_margin setup_keep} {
  set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set work {}
  set seen {}
  foreach pins [hold_path_pins $hold_margin] {
    set end_name [get_full_name [lindex $pins 0]]
    if {[dict exists $seen $end_name]} continue
    dict set seen $end_name 1
    set buffers {}
    # The path's pins run from the endpoint back to the launching register, port or hardened
    # partition, and then on through the launching clock's tree, which stays as it is
    foreach pin [lrange $pins 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [sequential $cell] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} break
      if {[get_property $pin direction] ne "output"} continue
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} { lappend buffers [get_full_name $cell] }
    }
    lappend work [list $end_name $buffers]
  }
  set slowed 0
  foreach item $work {
    lassign $item end_name buffers
    set end_pin [get_pins $end_name]
    if {[get_property $end_pin slack_min] >= $hold_margin} continue
    set ranked {}
    foreach name $buffers {
      set out [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      lappend ranked [list $name [get_property $out slack_max]]
    }
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      lassign $entry name setup
      if {$setup < $setup_keep} break
      set cell [get_cells $name]
      set original [get_property $cell ref_name]
      set steps {}
      if {[regexp {^(.*)_SL$} $original -> stem]} { lappend steps ${stem}_L }
      foreach hb $ladder {
        if {![string match HB* $original] || [lsearch $ladder $hb] > [lsearch $ladder $original]} { lappend steps $hb }
      }
      # Keep the step that gives the endpoint the most hold slack within the setup bound
      set kept $original
      set best_hold [get_property $end_pin slack_min]
      set wns_floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
      set slew_misses [sta::max_slew_violation_count]
      foreach step $steps {
        replace_cell $name $step
        set out [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        if {[sta::worst_slack_cmd max] < $wns_floor || [get_property $out slack_max] < $setup_keep} break
        # Stop before a slow cell that breaks the slew limit: an HB cell on the bank's scan_in[0]
        # input buffer drove its 20 fF wire at 389 ps against 320 (run 049)
        if {[sta::max_slew_violation_count] > $slew_misses} break
        set hold [get_property $end_pin slack_min]
        if {$hold > $best_hold} {
          set kept $step
          set best_hold $hold
        }
        if {$hold >= $hold_margin} break
      }
      if {[get_property $cell ref_name] ne $kept} { replace_cell $name $kept }
      if {$kept ne $original} {
        incr slowed
        utl::info FLW 191 [format "%s slowed from %s to %s for %s, hold slack now %.1f ps." \
          $name $original $kept $end_name [get_property $end_pin slack_min]]
      }
      if {[get_property $end_pin slack_min] >= $hold_margin} break
    }
  }
  return $slowed
}

# A miss with no buffer to slow, such as a register straight into an SRAM's data pin, which wants
# 50 ps of hold (u_data_ram0's wd_in on the bank's global route, 60 ps of setup slack, left by
# repair_hold): put a hold cell at the pin, then step it up while the setup slack stays at the
# target. The cells go in by odb, since insert_buffer stops on extracted parasitics (EST-0104),
# and the nets are estimated and annotated again once all are in.
proc pad_hold_endpoints {hold_margin setup_keep spef corners} {
  set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $ladder 0]]
  # Take the endpoints' names first: the paths go stale once timing updates or the netlist changes
  set names {}
  foreach pins [hold_path_pins $hold_margin] {
    set end_name [get_full_name [lindex $pins 0]]
    if {[lsearch -exact $names $end_name] < 0} { lappend names $end_name }
  }
  # A hold cell's delay at SS is up to about 75 ps; start only with room for the smallest
  set ends {}
  foreach end_name $names {
    if {[get_property [get_pins $end_name] slack_max] >= $setup_keep + 40} { lappend ends $end_name }
  }
  set padded {}
  foreach end_name $ends {
    set end_pin [get_pins $end_name]
    set term [sta::sta_to_db_pin $end_pin]
    if {$term eq "NULL"} continue
    lassign [$term getAvgXY] found x y
    set name holdpad_[llength $padded]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set old_net [$term getNet]
    $term disconnect
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $net
    $term connect $net
    lappend padded [list $name $end_name]
  }
  if {![llength $padded]} { return 0 }
  global_connect
  estimate_parasitics -placement
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set wns_floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
  foreach item $padded {
    lassign $item name end_name
    set end_pin [get_pins $end_name]
    set kept [lindex $ladder 0]
    foreach step [lrange $ladder 1 end] {
      if {[get_property $end_pin slack_min] >= $hold_margin} break
      replace_cell $name $step
      if {[sta::worst_slack_cmd max] < $wns_floor || [get_property $end_pin slack_max] < $setup_keep} {
        replace_cell $name $kept
        break
      }
      set kept $step
    }
    utl::info FLW 193 [format "%s (%s) put ahead of %s, hold slack now %.1f ps, setup slack %.1f ps." \
      $name $kept $end_name [get_property $end_pin slack_min] [get_property $end_pin slack_max]]
  }
  return [llength $padded]
}
set slowed [slow_path_buffers $eco_hold_margin_ps $setup_target_ps]
set padded [pad_hold_endpoints $eco_hold_margin_ps $setup_target_ps $out/$eco_from.spef $corners]
utl::info FLW 192 "$slowed buffers slowed and $padded hold cells put at endpoints; hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps."

# Legalize the new and resized cells round the others, which stay locked, so that as few wires
# as possible move. Then route again every net on a cell that is new, moved or resized. The
# other nets keep their wires, and the detailed router leaves them alone in its first passes.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $layout_before $name] || [dict get $layout_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {![[$inst getMaster] isFiller]} {
      set sta_inst [sta::find_instance $name]
      if {$sta_inst ne "NULL"} { lappend moving $sta_inst }
    }
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# Keep a site free on each side of a new or resized cell. Abutted to an untouched flop, one
# left that flop's scan pin with no access point, and the router stopped (DRT-1231 on the
# bank's routed repair in run 039, after four tries that each stripped one more net).
set_placement_padding -global -left 0 -right 0
if {[llength $moving]} { set_placement_padding -instances $moving -left 1 -right 1 }
detailed_placement
set_placement_padding -global -left 0 -right 0
if {[llength $moving]} { set_placement_padding -instances $moving -left 0 -right 0 }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $layout_before $name] && [dict get $layout_before $name] eq $now} continue
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

# Only the nets of changed cells are routed again. Routing the nets of every cell within 2 um of
# a changed one too, an answer to run 039's stops, turned the writeback partition's two new
# buffers into 359 nets in run 042; its stops there came from the swapped cells' nets, which the
# global router still tracked then (see the SLVT swaps above).
foreach name $retap_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
utl::info FLW 162 "[dict size $touched] nets touch new, moved or resized cells."
if {[dict size $touched]} {
  global_connect
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
  }
  global_route -end_incremental -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $out/$eco_stage.congestion.rpt
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # Count the nets that the detailed router will route: the changed ones, and any other whose
  # wires the global router's incremental end removed
  set taken {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" && [dict exists $wired $name] && ![dict exists $touched $name]} {
      lappend taken $name
    }
  }
  utl::info FLW 172 "[expr {[dict size $touched] + [llength $taken]}] nets to route again: [dict size $touched] on changed cells, [llength $taken] more taken by the global router[expr {[llength $taken] ? " ([join [lrange $taken 0 4] {, }][expr {[llength $taken] > 5 ? ", ..." : ""}])" : ""}]."

  # Route the changed nets on the kept wires. Where the router stops on a pin with no access
  # point (DRT-1231) or ends with markers, every net loses its wires and a session of its own
  # routes them all on the kept guides (flow/eco_route.tcl). The detailed router does not come
  # back clean from such a stop within its session: after stripping the nets round the pin, its
  # second start stopped again, and its route of every net ended with 7,406 markers after twelve
  # passes (the writeback partition, run 042). In run 043 the writeback partition's routed
  # database stopped in a new session too, with nothing changed, while the same database
  # stripped of its wires routed again from a new session as the detailed route stage had:
  # 21,830 markers after the first pass, as in that stage. The stop came from the routing cells
  # of the global router, 0.570 um square, whose boundaries cross the rows 30 nm above a row's
  # foot, through cells' pins: the incremental route now runs on routing cells laid on the rows
  # and sites (flow/route_grid.tcl), and the writeback partition tries it too (run 048).
  set fresh 0
  set markers 0
  if {!$fresh} {
    source flow/route_grid.tcl
    align_route_grid
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $out/$eco_stage.drc.rpt -droute_end_iter $route_passes -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
      }
      utl::warn FLW 199 "The incremental detailed route stopped on $pin with no access point; routing every net again in a session of its own."
      set fresh 1
    } else {
      if {![design_is_routed]} {
        utl::error FLW 163 "The routed repair left nets unrouted."
      }
      # The router ends after its last pass with or without markers, so count them
      set channel [open $out/$eco_stage.drc.rpt]
      set markers [regexp -all -line {^violation type:} [read $channel]]
      close $channel
      if {$markers} {
        utl::warn FLW 168 "The incremental detailed route ended with $markers markers; routing every net again in a session of its own."
        set fresh 1
      }
    }
  }
  if {$fresh} {
    set stripped_nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr stripped_nets }
    }
    utl::info FLW 169 "Wires of $stripped_nets nets stripped; every net is routed in a session of its own."
    write_db $out/${eco_stage}_unrouted.odb
    set status [catch {
      exec env ECO_FROM=$eco_from ECO_STAGE=$eco_stage openroad -no_init -no_splash \
        -threads $thread_count -exit flow/eco_route.tcl >@stdout 2>@stderr
    } message]
    if {$status} {
      utl::error FLW 176 "The routed repair's route of every net failed: $message"
    }
    exit 0
  }
}

write_db $out/$eco_stage.odb
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$eco_from.spef
}
report_stage $eco_stage
