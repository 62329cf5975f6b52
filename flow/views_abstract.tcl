# Netlists and LEF abstract of a routed revision

source flow/settings.tcl
set_thread_count $threads
read_db $::env(VIEWS_ROUTED)
read_timing
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlists
# Physical-only cells have no signal pin: fill and decap (the kit needs no
# taps). Antenna diodes stay in both netlists, because each loads its net by
# about 1 fF and the SPEF names its pin, while a simulator sees an input that
# drives nothing. The physical netlist adds the supply pins, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr removed $master
  }
}
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "netlist: [llength [$block getInsts]] instances, physical-only [join [lmap {master count} $removed {list $master $count}] {, }]"

# Abstract
# The layout tool's abstract gives the signal pins with their antenna data.
# The supply pins are then the whole TopMetal1 straps, and Metal1 to Metal5
# are blocked over the whole block, since it is routed densely on them and the
# chip must not route through it. A signal pin keeps one pitch of free metal
# round it on its own layer for the chip's wire.
set lef $::env(VIEWS_LEF)
write_abstract_lef $lef.raw

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "        RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# The die less a set of holes, as rectangles in slabs along x. Each hole
# spans whole slabs, and slabs with the same free rows are merged.
proc subtract_holes {die holes} {
  lassign $die die_x1 die_y1 die_x2 die_y2
  set xs [list $die_x1 $die_x2]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set x1 [lindex $xs $index]
    set x2 [lindex $xs $index+1]
    set covered {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $x1 && $hx2 >= $x2} {
        lappend covered [list $hy1 $hy2]
      }
    }
    set free {}
    set y $die_y1
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $die_y2} {
      lappend free [list $y $die_y2]
    }
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $x1
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $die_x2 [lindex $span 1]]
  }
  return $rects
}

set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

# Supply pins from the straps
set supply_pins {}
set supply_count 0
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set rects {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
        lappend rects [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {![llength $rects]} {
    error "abstract: [$bterm getName] has no strap on [lsort -unique $layers]"
  }
  lappend supply_pins "  PIN [$bterm getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer [lsort -unique $layers] {
    lappend supply_pins "      LAYER $layer ;"
  }
  lappend supply_pins {*}$rects "    END" "  END [$bterm getName]"
  incr supply_count [llength $rects]
  puts "abstract: [$bterm getName] on [lsort -unique $layers], [llength $rects] straps"
}

# Obstructions with a free pitch round each signal pin
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set pitch [$layer getPitch]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $name} {
          lappend holes [list [expr {max([lindex $die 0], [$box xMin] - $pitch)}] \
                              [expr {max([lindex $die 1], [$box yMin] - $pitch)}] \
                              [expr {min([lindex $die 2], [$box xMax] + $pitch)}] \
                              [expr {min([lindex $die 3], [$box yMax] + $pitch)}]]
        }
      }
    }
  }
  set rects [subtract_holes $die $holes]
  lappend obstructions "    LAYER $name ;" {*}[lmap rect $rects {rect_line $rect}]
  puts "abstract: $name blocked in [llength $rects] rectangles, round [llength $holes] pins"
}

# The tool's signal pins, then ours, without the writer's stamp
set input [open $lef.raw]
set lines [split [read $input] \n]
close $input
set supply_names [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]}}]
set output [open $lef w]
set skip ""
set signal_pins 0
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    if {$name in $supply_names} {
      set skip "  END $name"
      continue
    }
    incr signal_pins
  } elseif {$line eq "  OBS"} {
    set skip "  END"
    continue
  } elseif {[regexp {^END (\S+)$} $line -> name] && $name eq [$block getName]} {
    puts $output [join $supply_pins \n]
    puts $output "  OBS\n[join $obstructions \n]\n  END"
  } elseif {[string match "# generated-by*" $line]} {
    continue
  }
  puts $output $line
}
close $output
file delete $lef.raw
if {$signal_pins != [llength [$block getBTerms]] - [llength $supply_names]} {
  error "abstract: $signal_pins signal pins written, the block has [expr {[llength [$block getBTerms]] - [llength $supply_names]}]"
}
puts "abstract: $signal_pins signal pins, [llength $supply_names] supply pins of $supply_count straps"
