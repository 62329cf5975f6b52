# Timing of the metal-only change's nets at one corner, on sign-off's
# parasitics: every net that the change rerouted or created, with its driver,
# load, worst transition and the worst setup and hold slack through it

source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set mode func
set_thread_count $threads
read_views
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
read_timing
read_spef $::env(SPEF)
set ::clock_tree_built 1
set constraints constraints/aoa_$mode.sdc
read_constraints
set_propagated_clock [all_clocks]

# Changed nets, from the change's own list
set nets {}
set file [open $::env(CHANGED_NETS)]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend nets $name
  }
}
close $file

proc worst_slack {net side} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return [list - - -]
  }
  set end [lindex $ends 0]
  return [list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set out [open $::env(OUT) w]
puts $out "# Written by flow/calhold_paths.tcl: [file tail $::env(LAYOUT_DEF)] of $::env(REVISION), $corner corner, mode $mode"
puts $out [join {net driver loads length_um cap_pf slew_ns setup_ns setup_from setup_to hold_ns hold_from hold_to} "\t"]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "paths: $name is not in the layout"
  }
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    puts $out [join [list $name $driver 0 0 - - - - - - - -] "\t"]
    continue
  }
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [ord::dbu_to_microns [$wire getLength]]
  }
  with_output_to_variable report {report_net -digits 4 $name}
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "paths: no capacitance in the report of $name"
  }
  set cap [expr {$high ne "" ? $high : $low}]
  set slew 0
  foreach pin [concat $loads [list $driver]] {
    if {$pin eq "-"} {
      continue
    }
    set value [get_property [get_pins $pin] slew_max]
    if {$value eq ""} {
      error "paths: no transition at $pin"
    }
    if {$value > $slew} {
      set slew $value
    }
  }
  set setup [worst_slack $name max]
  set hold [worst_slack $name min]
  puts $out [join [concat [list $name $driver [llength $loads] [format %.1f $length] $cap [format %.3f $slew]] $setup $hold] "\t"]
}
close $out
puts "paths ($::env(REVISION), $corner): [llength $nets] changed nets in $::env(OUT)"
