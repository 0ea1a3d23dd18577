#!/usr/bin/env tclsh
# Four-state reset simulation in Icarus

set rtl [expr {[llength $argv] ? [lindex $argv 0] : "rtl"}]
set out build/xprop
set timeout_s 600
file mkdir $out

set sources [lsort [glob -nocomplain $rtl/*.v]]
set models [lsort [glob -nocomplain tb/models/*.v]]
if {[llength $sources] == 0 || [llength $models] == 0} {
  puts "xprop: FAIL no RTL in $rtl or no models in tb/models"
  exit 1
}
puts "xprop: [llength $sources] RTL files from $rtl"

# Runs by level: testbench and plusargs
set runs {
  cmc_top       tb/xprop_tb.v           {}
  cmc_top       tb/xprop_tb.v           {+idle_x}
  cmc_top       tb/xprop_tb.v           {+reset_cycles=64}
  cmc_bank      tb/xprop_bank_tb.v      {}
  cmc_bank      tb/xprop_bank_tb.v      {+idle_x}
  cmc_writeback tb/xprop_writeback_tb.v {}
  cmc_writeback tb/xprop_writeback_tb.v {+idle_x}
}

set failures 0
set compiled {}
foreach {level bench arguments} $runs {
  set name [file rootname [file tail $bench]]
  set label [expr {[llength $arguments] ? [join $arguments] : "default"}]
  set image $out/$name.vvp
  set log $out/$name[join [string map {+ . = -} $arguments] ""].log

  # Compile each testbench once
  if {![dict exists $compiled $bench]} {
    set handle [open $bench]
    set top [lindex [regexp -inline -line {^module\s+(\w+)} [read $handle]] 1]
    close $handle
    if {[catch {exec iverilog -g2005 -Wall -Wno-timescale -o $image -s $top $bench {*}$sources {*}$models >& $out/$name.iverilog.log}]} {
      puts "xprop: FAIL $level: iverilog failed, see $out/$name.iverilog.log"
      incr failures
      continue
    }
    dict set compiled $bench 1
  }

  # Run and keep the verdict line
  set start [clock milliseconds]
  catch {exec timeout $timeout_s vvp -n $image {*}$arguments > $log 2>@1}
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {unknown, first|samples, 0 unknown} $line]} {
      puts "xprop: $level $label: [string range $line 7 end]"
    }
  }
  set verdict [lindex [regexp -all -inline -line {^XPROP (?:PASS|FAIL).*$} $text] end]
  puts "xprop: $level $label: $verdict ($seconds s)"
  if {$verdict ne "XPROP PASS"} {
    if {$verdict eq ""} {
      puts "xprop: FAIL $level: no verdict, see $log"
    }
    incr failures
  }
}

if {$failures} {
  puts "xprop: FAIL ($failures runs)"
  exit 1
}
puts "xprop: PASS"
