# Clock skew, insertion delay, the SRAM clock lead, and the 1024x64 macros'
# clock slew and read load of a routed layout, by corner (ROUTED is the DEF, OUT
# the report; exits 1 on a miss or when it can't time)

source flow/settings.tcl

set routed $::env(ROUTED)
set out $::env(OUT)
set corners {slow typ fast}

# Bounds
# Skew is held to the tree's own bound at every corner. Each macro type's lead
# must stay within 0.2 ns of its target at the slow corner, where it gives the
# reads their room, and cover the macros' input hold (0.41 ns on A_DIN) at the
# fast one.
set max_skew 0.3
foreach master $macro_masters {
  set lead_window(slow,$master) [list [expr {$sram_lead($master) - 0.2}] [expr {$sram_lead($master) + 0.2}]]
  set lead_window(fast,$master) {0.41 1.0}
}

# Mean of the early and late arrival of a rising clock edge at a pin, in ns. The
# timer's paths at the pin are read directly, one tag for each corner and side.
proc pin_arrival {name clock corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

if {![file readable $routed]} {
  fail "no routed DEF at $routed"
}
read_views
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_library $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
}
read_def $routed
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Parasitics
# One extraction of the routed wires serves all three corners.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  fail "$routed has no routed wires"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/clock_report.spef
write_spef $spef
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
}
report_worst_slack -max

# Arrivals
set failures {}
set lines {}
lappend lines [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach clock {core_clk reg_clk} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    fail "$clock reaches no register"
  }
  foreach corner $corners {
    set arrivals {}
    foreach pin $pins {
      set arrival [pin_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        lappend failures "$pin gets no $clock edge at $corner"
        continue
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      fail "no register of $clock is reached at $corner"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set register_mean($clock,$corner) $mean
    lappend lines [format "%-8s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $arrivals] $low $mean $high $skew]
    if {$skew > $max_skew} {
      lappend failures [format "%s skew %.3f ns at %s is over %.2f ns" $clock $skew $corner $max_skew]
    }
  }
}

# SRAM lead of each macro type against the registers' mean arrival
lappend lines ""
lappend lines [format "%-6s %-6s %9s %9s %9s %9s" type corner "SRAM min" "SRAM max" "reg mean" "lead (ns)"]
foreach master $macro_masters {
  set macro_pins [lmap pin [macro_clock_pins] {
    expr {[[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName] eq $master ? $pin : [continue]}
  }]
  if {![llength $macro_pins]} {
    fail "no clock pin of a $master"
  }
  foreach corner $corners {
    set arrivals {}
    foreach pin $macro_pins {
      set arrival [pin_arrival $pin core_clk $corner]
      if {$arrival eq ""} {
        lappend failures "$pin gets no core_clk edge at $corner"
        continue
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      fail "no clock pin of a $master is reached at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$register_mean(core_clk,$corner) - $mean}]
    lappend lines [format "%-6s %-6s %9.3f %9.3f %9.3f %9.3f" $sram_branch($master) $corner [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $register_mean(core_clk,$corner) $lead]
    if {[info exists lead_window($corner,$master)]} {
      lassign $lead_window($corner,$master) low high
      if {$lead < $low || $lead > $high} {
        lappend failures [format "SRAM lead of the %s type %.3f ns at %s is outside %.2f to %.2f ns" $sram_branch($master) $lead $corner $low $high]
      }
    }
  }
}

# Clock slew and read load of each 1024x64 macro
lappend lines ""
lappend lines [format "%-48s %-6s %10s %12s" "1024x64 macro" corner "slew (ns)" "A_DOUT (fF)"]
set deep_banks [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}
}]
if {![llength $deep_banks]} {
  fail "no $bank_master in $routed"
}
foreach inst $deep_banks {
  set name [$inst getName]
  set label [string map {\\ ""} $name]
  set read_pins [macro_read_pins $inst]
  if {![llength $read_pins]} {
    fail "$name has no A_DOUT net"
  }
  foreach corner $corners {
    set slew [pin_slew $name/$sram_clock_pin $corner]
    set load 0.0
    set worst ""
    foreach pin $read_pins {
      set pin_load [pin_load $pin $corner]
      if {$pin_load > $load} {
        set load $pin_load
        set worst $pin
      }
    }
    lappend lines [format "%-48s %-6s %10.3f %12.1f" $label $corner $slew [expr {$load * 1000}]]
    if {$slew > $sram_clock_slew_limit} {
      lappend failures [format "1024x64 clock slew %.3f ns at %s/%s at %s is over %.2f ns" $slew $label $sram_clock_pin $corner $sram_clock_slew_limit]
    }
    if {$load > $sram_read_load_limit} {
      lappend failures [format "1024x64 read load %.1f fF on %s at %s is over %.0f fF" [expr {$load * 1000}] [string map {\\ ""} $worst] $corner \
        [expr {$sram_read_load_limit * 1000}]]
    }
  }
}

set file [open $out w]
puts $file "Clock arrivals of [file tail $routed], extracted parasitics\n"
puts $file [join $lines "\n"]
foreach failure $failures {
  puts $file "FAIL: $failure"
}
close $file
puts [join $lines "\n"]
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "clock report: PASS"
