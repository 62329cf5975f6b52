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

# Timing-driven placement weights nets by slack, but keeps none of its own
# buffers and sizes: with ideal clocks and no routes it added 4% of cell area
# (5,000 buffers) that sign-off did not need. Repair after placement and after
# the tree does what the timing then asks for.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Read registers of the 1024x64 macros
# A load of an A_DOUT net that the placer left farther than
# sram_read_pull_distance from its pin moves beside the pin, in the channel that
# the pin faces, so that the net keeps within the macro's read load. The
# legalizer takes it from there.
set pulled 0
set row_height [ord::microns_to_dbu 3.78]
set pull_distance [ord::microns_to_dbu $sram_read_pull_distance]
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [macro_read_pins $inst] {
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set faces_south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $pull_distance} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set y_new [expr {$faces_south ? [$box yMin] - $halo - 2 * $row_height : [$box yMax] + $halo + $row_height}]
      $cell setLocation [expr {$pin_x - $width / 2}] $y_new
      incr pulled
    }
  }
}
puts "read registers: $pulled loads of 1024x64 read pins moved beside their pins"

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
