# On-chip variation in a timing view's setup and hold arcs.
#
# write_timing_model leaves set_timing_derate out of every arc that it writes: a bank view written
# with the level's derates (late 1.05, early 0.95) and one written without them are the same file
# but for the library name. The level that reads the view derates the view's delay arcs with its
# own derates, but not its setup and hold arcs, so a path into a partition input lost the derate
# of the partition's inside: the data path from the pin to its register and the clock from the
# clock pin to that register. In the flat timing of run 045 the bank's fill_op[2] setup arc read
# 186.6 ps in the view and 215.9 ps flat at SS, 29.3 ps apart, which is 5% of the 399.4 ps of data
# inside plus 5% of the 207.8 ps of clock insertion; the top met setup by 7.6 ps on the views
# where flat timing missed it by 18.3 ps.
#
# view_derate_checks adds to each setup and hold arc of an input pin the slack that the level's
# derates take from that pin's worst path, timed with and without them. Call it with the
# constraints read (derates included) and the view written; it removes every derate from the
# timer, so call it last.

proc view_port_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      if {$value eq "" || ![string is double -strict $value]} {
        utl::error FLW 210 "Input [get_full_name $port] has no number for $property ('$value')."
      }
      lappend values $value
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

proc view_derate_checks {lib_file} {
  set derated [view_port_slacks]
  unset_timing_derate
  set plain [view_port_slacks]

  # Offsets for each input: what the derates take from its setup (rise, fall) and hold (rise,
  # fall) slack. A pin with no path in one of the runs reads an infinite slack there and gets no
  # offset for it.
  set offsets {}
  dict for {name with} $derated {
    set without [dict get $plain $name]
    set shifts {}
    foreach a $with b $without {
      if {abs($a) > 1e20 || abs($b) > 1e20} {
        lappend shifts 0.0
      } else {
        lappend shifts [expr {max(0.0, $b - $a)}]
      }
    }
    dict set offsets $name $shifts
  }

  set file [open $lib_file]
  set model [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $model]} { utl::error FLW 211 "The view $lib_file is not in ps." }

  set lines {}
  set pin ""
  set type ""
  set group ""
  set adjusted 0
  set worst 0.0
  set worst_pin ""
  foreach line [split $model \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
      set group $edge
    } elseif {$type in {setup_rising hold_rising} && $group ne "" && [string match *values(* $line]} {
      if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head number tail]} {
        utl::error FLW 212 "Constraint values of $pin in $lib_file are not one number: '[string trim $line]'."
      }
      if {![dict exists $offsets $pin]} {
        utl::error FLW 213 "The view's pin $pin is not an input of the level."
      }
      set index [expr {($type eq "setup_rising" ? 0 : 2) + ($group eq "fall" ? 1 : 0)}]
      set shift [lindex [dict get $offsets $pin] $index]
      set line [format "%s%.5f%s" $head [expr {$number + $shift}] $tail]
      incr adjusted
      if {$type eq "setup_rising" && $shift > $worst} {
        set worst $shift
        set worst_pin $pin
      }
      set group ""
    }
    lappend lines $line
  }
  if {!$adjusted} { utl::error FLW 214 "No setup or hold arc found in $lib_file." }
  set file [open $lib_file w]
  puts -nonewline $file [join $lines \n]
  close $file
  utl::info FLW 215 [format "Derates added to %d setup and hold arcs of %s; the largest setup offset %.1f ps, on %s." \
    $adjusted [file tail $lib_file] $worst $worst_pin]
}
