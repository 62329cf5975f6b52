# Deliberate fault for the view check: a copy of a Liberty model whose
# clock-to-output arc at one pin is DELAY ns late, early and late tables alike
# usage: tclsh views_late_arc.tcl IN.lib OUT.lib PIN DELAY

lassign $argv source target pin delay
set input [open $source]
set lines [split [read $input] \n]
close $input

set inside_pin 0
set inside_arc 0
set inside_table 0
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set inside_pin [expr {$name eq $pin}]
    set inside_arc 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set inside_arc 0
  } elseif {$inside_pin && [regexp {timing_type : rising_edge;} $line]} {
    set inside_arc 1
  } elseif {$inside_arc && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set inside_table 1
  } elseif {$inside_table} {
    set parts [split $line \"]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
      lset parts $index [join [lmap value [split [lindex $parts $index] ,] {format %.5f [expr {$value + $delay}]}] ,]
    }
    set line [join $parts \"]
    incr changed
    if {[string match {*);*} $line]} {
      set inside_table 0
    }
  }
  lappend result $line
}
if {!$changed} {
  puts "views fault: no rising_edge arc at $pin in $source"
  exit 1
}
set output [open $target w]
puts -nonewline $output [join $result \n]
close $output
puts "views fault: $changed table rows of $pin's clock-to-output arc made $delay ns late"
