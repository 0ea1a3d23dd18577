#!/usr/bin/env tclsh
# Scan shift flush on a netlist

if {[llength $argv] < 2} {
  puts stderr "usage: scan_flush.tcl LEVEL NETLIST \[PARTITION_NETLIST ...\]"
  exit 2
}
set level [lindex $argv 0]
set netlists [lrange $argv 1 end]
set out build/scan_flush/$level/[file rootname [file tail [lindex $netlists 0]]]
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_models [glob -nocomplain $kit/asap7sc7p5t_*_RVT_TT_*.v]
set macro_models [glob -nocomplain tb/models/fake*.v]
set shift_period_ns 10
set timeout_s [expr {[info exists ::env(SCAN_FLUSH_TIMEOUT)] ? $::env(SCAN_FLUSH_TIMEOUT) : 1800}]
file mkdir $out

set failures 0
proc fail {message} {
  global failures
  puts "scan_flush: FAIL $message"
  incr failures
}

proc finish {} {
  global failures level
  if {$failures} {
    puts "scan_flush: $level FAIL ($failures)"
    exit 1
  }
  puts "scan_flush: $level PASS"
  exit 0
}

foreach file [concat $netlists $kit_models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $kit_models] != 5} {
  fail "expected the five RVT cell models in $kit, found [llength $kit_models]"
}
if {$failures} finish

# Expand a connection into bit nets, most significant first
proc expand {module expression} {
  global vectors
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach item [split_items [string range $expression 1 end-1]] {
      lappend bits {*}[expand $module $item]
    }
    return $bits
  }
  if {[regexp {^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$} $expression -> width base digits]} {
    set digits [string map {_ ""} $digits]
    if {$base eq "h"} {
      set binary ""
      foreach digit [split $digits ""] {
        append binary [format %04b [scan $digit %x]]
      }
      set digits $binary
    }
    set digits [string range [string repeat 0 $width]$digits end-[expr {$width - 1}] end]
    set bits {}
    foreach digit [split $digits ""] {
      lappend bits "1'b$digit"
    }
    return $bits
  }
  if {[string index $expression 0] eq "\\"} {
    return [list $expression]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    return [bit_range $name $msb $lsb]
  }
  if {[regexp {^[A-Za-z_][\w$]*\[\d+\]$} $expression]} {
    return [list $expression]
  }
  if {[dict exists $vectors $module $expression]} {
    lassign [dict get $vectors $module $expression] msb lsb
    return [bit_range $expression $msb $lsb]
  }
  return [list $expression]
}

proc bit_range {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set index $msb} {1} {incr index $step} {
    lappend bits "$name\[$index\]"
    if {$index == $lsb} break
  }
  return $bits
}

# Split a concatenation at its top-level commas
proc split_items {text} {
  set items {}
  set depth 0
  set item ""
  foreach char [split $text ""] {
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} { incr depth -1 }
    if {$char eq "," && $depth == 0} {
      lappend items $item
      set item ""
    } else {
      append item $char
    }
  }
  lappend items $item
  return $items
}

# Read the netlists
set modules {}
set vectors {}
foreach file $netlists {
  puts "scan_flush: reading $file"
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^endmodule ?(.*)$} $statement -> statement]} {
      set module ""
    }
    if {$statement eq ""} continue
    if {[regexp {^module (\S+) ?\((.*)\)$} $statement -> module port_names]} {
      dict set modules $module ports {}
      dict set modules $module instances {}
      dict set modules $module assigns {}
      continue
    }
    if {$module eq ""} continue
    if {[regexp {^(input|output|inout|wire) (\[(\d+):(\d+)\] )?(.*)$} $statement -> kind range msb lsb names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$range ne ""} {
          dict set vectors $module $name [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          dict set modules $module ports $name [list $kind $msb $lsb]
        }
      }
      continue
    }
    if {[regexp {^assign (.*) = (.*)$} $statement -> left right]} {
      dict with modules $module {
        lappend assigns [list [expand $module $left] [expand $module $right]]
      }
      continue
    }
    if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell name body]} {
      set pins {}
      foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [expand $module $expression]
      }
      dict with modules $module {
        lappend instances [list $cell $name $pins]
      }
      continue
    }
    fail "$file: cannot read statement '[string range $statement 0 80]'"
  }
}
if {![dict exists $modules $level]} {
  fail "no module $level in [join $netlists]"
  finish
}

# List the module names of the models
proc module_names {files} {
  set names {}
  foreach file $files {
    set handle [open $file]
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
      lappend names $name
    }
    close $handle
  }
  return $names
}
set macro_names [module_names $macro_models]

# Collect the port lists of the kit models
set kit_ports {}
foreach file $kit_models {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\w+)\s*\([^)]*\)\s*;(.*)$} $chunk -> name body]} continue
    set directions {}
    foreach {declaration kind names} [regexp -all -inline {(input|output)\s+([^;]*);} $body] {
      foreach port [split $names ","] {
        dict set directions [string trim $port] $kind
      }
    }
    dict set kit_ports $name $directions
  }
}

# Write one wrapper for each cell, naming the RVT model. Flop and latch outputs get 20 ps,
# because zero-delay outputs race the clock tree and a chain would skip flops.
set cells {}
dict for {module body} $modules {
  foreach instance [dict get $body instances] {
    lassign $instance cell name pins
    if {[dict exists $modules $cell] || $cell in $macro_names} continue
    if {![dict exists $cells $cell]} {
      dict set cells $cell [dict keys $pins]
    }
  }
}
set wrappers $out/cells.v
set handle [open $wrappers w]
puts $handle "`timescale 1ns/10ps"
set wrapped 0
foreach cell [lsort [dict keys $cells]] {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $cell -> base flavor]} {
    fail "cell $cell is not an ASAP7 cell"
    continue
  }
  set model ${base}_ASAP7_75t_R
  if {![dict exists $kit_ports $model]} {
    if {[llength [dict get $cells $cell]] == 0} {
      puts $handle "module $cell;\nendmodule"
      continue
    }
    fail "no kit model for $cell"
    continue
  }
  if {$flavor eq "R"} continue
  set ports [dict get $kit_ports $model]
  set sequential [regexp {^(SDF|DFF|DHL|DLL)} $base]
  puts $handle "module $cell ([join [dict keys $ports] {, }]);"
  set connections {}
  dict for {port kind} $ports {
    puts $handle "  $kind $port;"
    if {$sequential && $kind eq "output"} {
      puts $handle "  wire ${port}_model;"
      puts $handle "  assign #0.02 $port = ${port}_model;"
      lappend connections ".$port\(${port}_model\)"
    } else {
      lappend connections ".$port\($port\)"
    }
  }
  puts $handle "  $model u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  incr wrapped
}
close $handle
puts "scan_flush: wrote $wrapped cell wrappers to $wrappers"

# Index the nets of a module: loads by net, and nets by output port
proc index_module {module} {
  global modules loads repeaters
  set loads {}
  set repeaters {}
  foreach instance [dict get $modules $module instances] {
    lassign $instance cell name pins
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [dict exists $pins Y]} {
      dict set repeaters $name [lindex [dict get $pins Y] 0]
    }
    dict for {pin bits} $pins {
      foreach bit $bits index [lreverse [lsearch -all $bits *]] {
        dict lappend loads $bit [list $name $cell $pin $index]
      }
    }
  }
  foreach assignment [dict get $modules $module assigns] {
    lassign $assignment left right
    foreach target $left source $right {
      dict lappend loads $source [list "" assign $target 0]
    }
  }
}

# Pins that pass the scan path on: buffers and delay cells keep the polarity, inverters flip it
proc pass_through {name pin} {
  global repeaters
  if {$pin ne "A" || ![dict exists $repeaters $name]} { return "" }
  return [dict get $repeaters $name]
}

# Find where a scan net goes: flop SI pins, partition scan inputs and scan output ports
proc scan_loads {module net invert depth} {
  global loads scan_ports modules
  set found {}
  if {$depth > 32} { return $found }
  foreach port_bit [dict get $scan_ports $module outputs] {
    if {$port_bit eq $net} {
      lappend found [list port $port_bit $invert]
    }
  }
  if {![dict exists $loads $net]} { return $found }
  foreach load [dict get $loads $net] {
    lassign $load name cell pin index
    if {$cell eq "assign"} {
      lappend found {*}[scan_loads $module $pin $invert [expr {$depth + 1}]]
    } elseif {[string match SDF* $cell] && $pin eq "SI"} {
      lappend found [list flop $name $invert]
    } elseif {[dict exists $scan_ports $cell] && $pin eq "scan_in"} {
      lappend found [list partition [list $name $cell $index] $invert]
    } else {
      set output [pass_through $name $pin]
      if {$output ne ""} {
        set flip [expr {$invert ^ [regexp {^(INV|CKINV)} $cell]}]
        lappend found {*}[scan_loads $module $output $flip [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Trace each chain of a module from its scan input to its scan output
proc trace_module {module} {
  global modules scan_ports chains loads
  if {[dict exists $chains $module]} return
  foreach instance [dict get $modules $module instances] {
    set cell [lindex $instance 0]
    if {[dict exists $modules $cell]} {
      trace_module $cell
    }
  }
  set inputs [expand $module scan_in]
  set outputs [expand $module scan_out]
  dict set scan_ports $module [dict create inputs $inputs outputs $outputs]
  index_module $module
  set flop_pins {}
  set partition_pins {}
  foreach instance [dict get $modules $module instances] {
    lassign $instance cell name pins
    if {[string match SDF* $cell]} {
      dict set flop_pins $name [lindex [dict get $pins QN] 0]
    }
    if {[dict exists $scan_ports $cell]} {
      dict set partition_pins $name [dict get $pins scan_out]
    }
  }
  set result {}
  set visited {}
  foreach input $inputs {
    set net $input
    set invert 0
    set length 0
    set error ""
    set end ""
    while {$error eq "" && $end eq ""} {
      set found [scan_loads $module $net $invert 0]
      if {[llength $found] == 0} {
        set error "ends at net $net after $length flops"
        break
      }
      if {[llength $found] > 1} {
        set error "forks at net $net after $length flops ([llength $found] scan loads)"
        break
      }
      lassign [lindex $found 0] kind target invert
      switch $kind {
        port {
          set end $target
        }
        flop {
          if {[dict exists $visited $target]} {
            set error "reaches $target twice"
            break
          }
          dict set visited $target 1
          incr length
          set invert [expr {!$invert}]
          set net [dict get $flop_pins $target]
        }
        partition {
          lassign $target name cell index
          set inner [lindex [dict get $scan_ports $cell inputs] end-$index]
          if {![dict exists $chains $cell $inner]} {
            set error "enters $name at a chain that does not trace"
            break
          }
          set chain [dict get $chains $cell $inner]
          if {[dict get $chain error] ne ""} {
            set error "enters $name, whose chain [dict get $chain error]"
            break
          }
          incr length [dict get $chain length]
          set invert [expr {$invert ^ [dict get $chain invert]}]
          set position [lsearch -exact [dict get $scan_ports $cell outputs] [dict get $chain end]]
          set net [lindex [dict get $partition_pins $name] $position]
        }
      }
    }
    dict set result $input [dict create length $length invert $invert end $end error $error]
  }
  dict set chains $module $result
}

set chains {}
set scan_ports {}
trace_module $level

# Check the flops and the scan enable
proc count_cells {module pattern} {
  global modules
  set count 0
  foreach instance [dict get $modules $module instances] {
    set cell [lindex $instance 0]
    if {[string match $pattern $cell]} {
      incr count
    } elseif {[dict exists $modules $cell]} {
      incr count [count_cells $cell $pattern]
    }
  }
  return $count
}

proc enable_nets {module} {
  global modules loads
  index_module $module
  set reached [dict create scan_en 1]
  set pending {scan_en}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
      lassign $load name cell pin
      set next ""
      if {$cell eq "assign"} {
        set next $pin
      } elseif {[regexp {^BUF|^HB} $cell] && $pin eq "A"} {
        set next [pass_through $name $pin]
      }
      if {$next ne "" && ![dict exists $reached $next]} {
        dict set reached $next 1
        lappend pending $next
      }
    }
  }
  return $reached
}

proc check_enables {module} {
  global modules
  set reached [enable_nets $module]
  set missing {}
  foreach instance [dict get $modules $module instances] {
    lassign $instance cell name pins
    set pin ""
    if {[string match SDF* $cell] || [string match ICG* $cell]} {
      set pin SE
    } elseif {[dict exists $modules $cell]} {
      set pin scan_en
      lappend missing {*}[check_enables $cell]
    }
    if {$pin ne "" && ![dict exists $reached [lindex [dict get $pins $pin] 0]]} {
      lappend missing "$module/$name.$pin"
    }
  }
  return $missing
}

set flops [count_cells $level SDF*]
set plain [expr {[count_cells $level DFF*] + [count_cells $level DLL*] + [count_cells $level DHL*]}]
set gates [count_cells $level ICG*]
puts "scan_flush: $level has $flops scan flops, $plain other flops and latches, $gates clock gates"
if {$plain} {
  fail "$plain flops or latches are not scan flops"
}
set missing [check_enables $level]
if {[llength $missing]} {
  fail "[llength $missing] SE pins not on scan_en, first [lindex $missing 0]"
} else {
  puts "scan_flush: every scan flop and clock gate has SE on scan_en"
}

# Report the traced chains
set traced 0
set longest 0
dict for {input chain} [dict get $chains $level] {
  dict with chain {
    if {$error ne ""} {
      fail "chain from $input $error"
      continue
    }
    set expected [string map {scan_in scan_out} $input]
    if {$end ne $expected} {
      fail "chain from $input ends at $end"
    }
    puts "scan_flush: traced $input -> $end: $length flops, [expr {$invert ? {inverted} : {same polarity}}]"
    incr traced $length
    set longest [expr {max($longest, $length)}]
  }
}
if {$traced != $flops} {
  fail "chains hold $traced flops of $flops"
}

# Choose the patterns: a marker naming the chain, then 0011 repeated
set inputs [dict get $scan_ports $level inputs]
set width [llength $inputs]
set cycles [expr {($failures == 0 ? $longest : 2 * $flops / $width) + 96}]
set patterns {}
for {set chain 0} {$chain < $width} {incr chain} {
  set bits [split "1110[format %08b [expr {$chain * 29 + 7}]]0100" ""]
  while {[llength $bits] < $cycles} {
    lappend bits {*}[lrange {0 0 1 1 0 0 1 1} [expr {$chain % 4}] [expr {$chain % 4 + 3}]]
  }
  dict set patterns scan_in\[$chain\] [lrange $bits 0 [expr {$cycles - 1}]]
}
set handle [open $out/pattern.mem w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set word ""
  foreach input $inputs {
    append word [lindex [dict get $patterns $input] $cycle]
  }
  puts $handle $word
}
close $handle

# Write the testbench: every clock on one shift clock, scan_en high, other inputs low
set connections {}
dict for {port declaration} [dict get $modules $level ports] {
  lassign $declaration kind msb lsb
  set bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  switch -glob -- $kind/$port {
    input/clk - input/pclk { lappend connections ".$port\(clock\)" }
    input/scan_en { lappend connections ".scan_en(1'b1)" }
    input/scan_in { lappend connections ".scan_in(scan_in)" }
    output/scan_out { lappend connections ".scan_out(scan_out)" }
    input/* { lappend connections ".$port\({$bits\{1'b0\}}\)" }
    default { lappend connections ".$port\(\)" }
  }
}
set bench $out/scan_flush_tb.v
set handle [open $bench w]
puts $handle "`timescale 1ns/10ps
module scan_flush_tb;
  reg clock = 1'b0;
  reg \[$width-1:0\] pattern \[0:$cycles-1\];
  reg \[$width-1:0\] scan_in = {$width\{1'b0\}};
  wire \[$width-1:0\] scan_out;
  integer cycle;
  integer file;

  $level u_dut (
    [join $connections ",\n    "]
  );

  always #[expr {$shift_period_ns / 2.0}] clock = ~clock;

  initial begin
    \$readmemb(\"$out/pattern.mem\", pattern);
    file = \$fopen(\"$out/response.txt\");
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      scan_in = pattern\[cycle\];
      #[expr {$shift_period_ns * 0.4}];
      \$fwrite(file, \"%b\\n\", scan_out);
      @(posedge clock);
      #[expr {$shift_period_ns * 0.1}];
      if (cycle % 500 == 0)
        \$display(\"scan_flush: cycle %0d of $cycles\", cycle);
    end
    \$fclose(file);
    \$display(\"scan_flush: shift done\");
    \$finish;
  end
endmodule"
close $handle

# Simulate the shift
set models [concat $kit_models $macro_models]
puts "scan_flush: compiling [llength $netlists] netlists with iverilog"
set start [clock seconds]
file delete -force $out/response.txt
if {[catch {exec iverilog -g2005 -o $out/scan_flush.vvp -s scan_flush_tb $bench $wrappers {*}$models {*}$netlists >& $out/iverilog.log} message]} {
  set errors [exec grep -v sorry: $out/iverilog.log]
  if {[regexp -nocase {error} $errors] || ![file exists $out/scan_flush.vvp]} {
    fail "iverilog failed, see $out/iverilog.log"
    finish
  }
}
puts "scan_flush: simulating $cycles shift cycles"
if {[catch {exec timeout $timeout_s vvp -n $out/scan_flush.vvp >& $out/vvp.log} message]} {
  fail "vvp failed or timed out after $timeout_s s, see $out/vvp.log"
  finish
}
puts "scan_flush: simulation took [expr {[clock seconds] - $start}] s"

# Find each chain's delay and polarity in the response
set handle [open $out/response.txt]
set responses [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $responses] != $cycles} {
  fail "response has [llength $responses] cycles of $cycles"
  finish
}
set outputs [dict get $scan_ports $level outputs]
foreach input $inputs output $outputs {
  set column [lsearch -exact $outputs $output]
  set seen {}
  foreach word $responses {
    lappend seen [string index $word $column]
  }
  set sent [dict get $patterns $input]
  set delay -1
  for {set start 0} {$start < $cycles - 32} {incr start} {
    set first [lindex $seen $start]
    if {$first ni {0 1}} continue
    set invert [expr {$first ^ [lindex $sent 0]}]
    set match 1
    for {set cycle $start} {$cycle < $cycles} {incr cycle} {
      if {[lindex $seen $cycle] ne ([lindex $sent [expr {$cycle - $start}]] ^ $invert)} {
        set match 0
        break
      }
    }
    if {$match} {
      set delay $start
      break
    }
  }
  set traced [dict get $chains $level $input]
  if {$delay < 0} {
    set unknown [llength [lsearch -all -not -regexp $seen {^[01]$}]]
    fail "$output never shows the pattern of $input ($unknown of $cycles samples X or Z)"
    continue
  }
  set polarity [expr {$invert ? "inverted" : "same polarity"}]
  if {$delay != [dict get $traced length] || $invert != [dict get $traced invert]} {
    fail "$input -> $output shifts in $delay cycles, $polarity, against [dict get $traced length] traced"
    continue
  }
  puts "scan_flush: flushed $input -> $output: $delay cycles, $polarity"
}
finish
