# Workload figures against the specification

set log_file build/bench/workload.log
if {[info exists ::env(LOG)]} { set log_file $::env(LOG) }
puts "check_figures: reading $log_file"
if {[catch {open $log_file} channel]} {
  puts "check_figures: FAIL, cannot read $log_file"
  exit 1
}
set lines [split [read $channel] \n]
close $channel

# Goals: name, bound kind and value
set goals {
  hit_latency_cycles   max 9
  lookups_per_kcycle   min 3960
}
set failures 0

# Collect every FIGURE line; a second copy of a figure makes the log ambiguous
set figures {}
set verdict ""
foreach line $lines {
  if {[regexp {^BENCH (PASS|FAIL)} $line -> verdict]} continue
  if {![string match FIGURE* $line]} continue
  if {![regexp {^FIGURE\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$} $line -> name value]} {
    puts "check_figures: FAIL, cannot parse '$line'"
    incr failures
    continue
  }
  if {[dict exists $figures $name]} {
    puts "check_figures: FAIL, $name is printed twice"
    incr failures
  }
  dict set figures $name $value
}

# Trust the figures only from a run that passed
if {$verdict ne "PASS"} {
  puts "check_figures: FAIL, the run has no BENCH PASS line"
  incr failures
}

# Compare each goal
foreach {name kind bound} $goals {
  if {![dict exists $figures $name]} {
    puts "check_figures: FAIL, no FIGURE $name in the log"
    incr failures
    continue
  }
  set value [dict get $figures $name]
  set met [expr {$kind eq "max" ? $value <= $bound : $value >= $bound}]
  set relation [expr {$kind eq "max" ? "at most" : "at least"}]
  if {$met} {
    puts "check_figures: ok   $name $value ($relation $bound)"
  } else {
    puts "check_figures: FAIL $name $value (must be $relation $bound)"
    incr failures
  }
}

if {$failures} {
  puts "check_figures: FAIL ($failures problems)"
  exit 1
}
puts "check_figures: PASS"
