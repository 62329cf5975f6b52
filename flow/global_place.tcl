# Global placement, timing driven

source flow/settings.tcl
open_stage 5_scan
model_sram_lead

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

# Tie cells
# Synthesis ties the RESET_B pins of all 8,359 flops without a reset to one
# tiehi cell. The timing-driven placer buffers that net into long inverter
# chains, which timing never sees because the net is constant, so their slew
# stayed unrepaired. For global placement each load gets a tie cell of its
# own, and the separation keeps repair from merging them again.
# Synthesis also drives the SRAM wrappers' BIST inputs through fanout trees of
# buffers behind one tielo cell. Those buffers go first, so that the macro pins
# hang on the tie net itself and share tie cells below like every other load.
set block [ord::get_db_block]
set tie_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set driver [driver_of $input]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || [[[$driver getInst] getMaster] getName] ni $tie_cells} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr tie_buffers
    set found 1
  }
}
puts "tie cells: removed $tie_buffers buffers behind tie cells"
repair_tie_fanout

# scan_en is held by case analysis and gets its own tree after stitching, so the
# placer must not chain inverters along it.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 1

# Macro pin registers
# Every enable, address and data input of a macro comes from a register that
# the RTL meant to stand beside its pin, and every A_DOUT bit goes to a capture
# register. The placer left them where the sequencer and the lanes pulled them:
# half of bank 2's logic sat in channel CS beside banks 1 and 4, whose end at
# gap 1 then overflowed on the global routes. So these registers are set beside
# their pins, in the channel that the pins face, and held there while the placer
# spreads the rest; the legalizer then takes them. The 1024x64 macros' read
# loads stay short that way too. The rows next to a macro's edge carry the
# wires into its pins, so the registers start two rows out.
set row_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu $macro_halo]
set anchored {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match A_DOUT* $pin]} {
      set cells [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      set depth 2
    } elseif {[regexp {^A_(ADDR|DIN|MEN|WEN|REN)} $pin]} {
      set driver [driver_of $net]
      set cells [expr {$driver ne "NULL" && [string match *dbITerm* $driver] ? [list [$driver getInst]] : {}}]
      set depth [expr {[string match A_DIN* $pin] ? 4 : 6}]
    } else {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set faces_south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    foreach cell $cells {
      if {[[$cell getMaster] findMTerm CLK] eq "NULL" || $cell in $anchored} {
        continue
      }
      set y [expr {$faces_south ? [$box yMin] - $halo - ($depth + 1) * $row_height : [$box yMax] + $halo + $depth * $row_height}]
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
      $cell setPlacementStatus FIRM
      lappend anchored $cell
    }
  }
}
puts "macro pin registers: [llength $anchored] set beside their pins"

# Timing-driven placement weights nets by slack, but keeps none of its own
# buffers and sizes: with ideal clocks and no routes it added 4% of cell area
# (5,000 buffers) that sign-off did not need. Repair after placement and after
# the tree does what the timing then asks for.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach cell $anchored {
  $cell setPlacementStatus PLACED
}

# Shared tie cells
# One tie cell a load costs about 7% of the cell area. Now that the loads have
# places, neighbours share one: the loads of each tie value are ordered along a
# serpentine of narrow stripes and cut into groups of at most the fanout limit
# whose bounding box stays within the span, so the net is too short for any
# repair to buffer. The first tie cell of a group is kept, at the group's
# centre, and the others go.
set db [ord::get_db]
set tie_loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_cells} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend tie_loads $master [list $x $y $iterm]
      }
    }
  }
}
set stripe [ord::microns_to_dbu $tie_stripe]
set span [ord::microns_to_dbu $tie_span]
set loads_total 0
set ties_after 0
foreach master [dict keys $tie_loads] {
  set loads [dict get $tie_loads $master]
  incr loads_total [llength $loads]

  # Serpentine order, the direction turning with every stripe that holds a load
  set bands {}
  foreach load $loads {
    dict lappend bands [expr {[lindex $load 1] / $stripe}] $load
  }
  set ordered {}
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    lappend ordered {*}[expr {$turn ? [lreverse $row] : $row}]
    set turn [expr {!$turn}]
  }

  set groups {}
  set group {}
  foreach load $ordered {
    lassign $load x y
    if {[llength $group]} {
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    if {![llength $group] || [llength $group] >= $tie_fanout || ($x_high - $x_low) + ($y_high - $y_low) > $span} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      lassign [list $x $x $y $y] x_low x_high y_low y_high
    }
    lappend group $load
  }
  lappend groups $group

  # Each group gets a tie cell and net of its own. The SRAM wrappers' BIST
  # inputs come from synthesis on a few tie nets of up to 64 macro pins each,
  # which the per-load split above leaves whole (the macros are dont_touch),
  # and repair later gave each of those pins a tie cell of its own.
  foreach group $groups {
    set tie [odb::dbInst_create $block [$db findMaster $master] "tie_shared_$ties_after"]
    set net [odb::dbNet_create $block "tie_shared_net_$ties_after"]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      incr x $load_x
      incr y $load_y
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {![llength [lmap other [$old_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]} {
        odb::dbInst_destroy [[driver_of $old_net] getInst]
        odb::dbNet_destroy $old_net
      }
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    # Repair would give every load its own tie cell again, the macro pins too.
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties_after
  }
}
puts "tie cells: $loads_total loads share $ties_after tie cells"

report_design_area
save_stage 6_global
