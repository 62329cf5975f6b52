# Scan stitching by location: seven core_clk chains and one reg_clk chain

source flow/settings.tcl
open_stage 6_spares

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
# Placement kept scan_en whole, and its tree below marks it again.
$scan_enable setDoNotTouch 0

# Scan flops by clock domain
# A flop whose data comes straight from a flop of the other domain, or from a
# tie cell, is the first stage of a synchronizer: no chain may end on one.
set domains(core_clk) {}
set domains(reg_clk) {}
array set domain_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk reg_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  set domain_of($inst) $port
  lappend domains($port) $inst
}
array set first_stage {}
foreach port {core_clk reg_clk} {
  foreach inst $domains($port) {
    set data [[$inst findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "NULL" : [driver_of $data]}]
    set first_stage($inst) 0
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      set source [$driver getInst]
      if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        set first_stage($inst) 1
      } elseif {[info exists domain_of($source)] && $domain_of($source) ne $port} {
        set first_stage($inst) 1
      }
    }
  }
}

# Chains
# Each core_clk chain takes a column of the die with an equal share of the
# flops. It runs up the west half of its column and back down the east half,
# so that both of its ends lie at the south edge, next to its scan pins. The
# reg_clk chain does the same in the corridor from the north edge. Within a
# half, the order is a serpentine over horizontal stripes.
proc loop_chain {insts stripe from_north} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [serpentine [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}] $stripe]
  set east [serpentine [lmap entry [lrange $by_x $half end] {lindex $entry 1}] $stripe]
  if {$from_north} {
    return [concat [lreverse $west] $east]
  }
  return [concat $west [lreverse $east]]
}

set stripe [ord::microns_to_dbu $scan_stripe]
set by_x [lsort -integer -index 0 [lmap inst $domains(core_clk) {list [lindex [$inst getLocation] 0] $inst}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [loop_chain [lmap entry [lrange $by_x $first $last] {lindex $entry 1}] $stripe 0]
}
lappend chains [loop_chain $domains(reg_clk) $stripe 1]

# Stitch
set gate_master [$db findMaster $scan_gate]
set index -1
set unloaded {}
foreach chain $chains {
  incr index
  if {![llength $chain]} {
    error "scan stitch: chain $index is empty"
  }
  set tail [llength $chain]
  while {$tail > 0 && $first_stage([lindex $chain [expr {$tail - 1}]])} {
    incr tail -1
  }
  if {$tail == 0} {
    error "scan stitch: chain $index holds only synchronizer stages"
  }
  set chain [concat [lrange $chain 0 [expr {$tail - 2}]] [lrange $chain $tail end] [list [lindex $chain [expr {$tail - 1}]]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # scan_out = scan_en AND the last flop, so the output stays low in normal operation
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend unloaded [[$iterm getInst] getName]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $out_net
  set last [lindex $chain end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  dict set chain_ends $index [list [lindex $chain 0] $last]
  puts [format "scan stitch: chain %d, %d flops, %s, ends on %s" $index [llength $chain] \
    [expr {$index < $core_chains ? "core_clk" : "reg_clk"}] [$last getName]]
}
global_connect

# Scan pins
# Each chain's scan_in and scan_out move beside its first and last flop. The
# core chains' pins stay on the south edge, in the opening of the bank row
# nearest to that flop, since the banks of row S1 stand on the core edge and
# block the lower layers. Chain 7's pins move to the north edge, where the
# corridor is open. A pin keeps its layer and shape, lands on a routing track,
# and stays pin_spacing_tracks tracks away from every pin that was placed
# before it.
set roles [macro_roles]
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $track_x_pitch]
set spacing [expr {($pin_spacing_tracks + 1) * $pitch}]
set edge_clearance [ord::microns_to_dbu 5]
set south_openings [list [list [$core xMin] [[[lindex [dict get $roles bank0] 0] getBBox] xMin]]]
foreach {west east} {bank0 bank1 bank1 bank2} {
  lappend south_openings [list [[[lindex [dict get $roles $west] 0] getBBox] xMax] [[[lindex [dict get $roles $east] 0] getBBox] xMin]]
}
lappend south_openings [list [[[lindex [dict get $roles bank2] 0] getBBox] xMax] [$core xMax]]
set north_openings [list [list [[[lindex [dict get $roles manifold_a] 0] getBBox] xMax] [[[lindex [dict get $roles manifold_b] 0] getBBox] xMin]]]

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Pins that stay, by edge
set moved {}
dict for {index ends} $chain_ends {
  lappend moved "scan_in\[$index\]" "scan_out\[$index\]"
}
set taken {south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $moved} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    dict lappend taken south [pin_x $bterm]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend taken north [pin_x $bterm]
  }
}

# Wanted places: the nearest point of the nearest opening
set wanted {}
dict for {index ends} $chain_ends {
  set side [expr {$index < $core_chains ? "south" : "north"}]
  set openings [set ${side}_openings]
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] flop $ends {
    lassign [$flop getLocation] x
    set best ""
    foreach opening $openings {
      lassign $opening low high
      set place [expr {max($low + $edge_clearance, min($x, $high - $edge_clearance))}]
      if {$best eq "" || abs($place - $x) < abs([lindex $best 0] - $x)} {
        set best [list $place $low $high]
      }
    }
    dict lappend wanted [list $side {*}[lrange $best 1 2]] [list [lindex $best 0] $name]
  }
}

# In each opening, from west to east, each pin on the first free track at or
# after its place; then from east to west, each pin pulled back into the
# opening and clear of the pin east of it.
proc free_track {x taken spacing step} {
  set clash 1
  while {$clash} {
    set clash 0
    foreach other $taken {
      if {abs($other - $x) < $spacing} {
        set clash 1
        set x [expr {$x + $step}]
        break
      }
    }
  }
  return $x
}
dict for {opening pins} $wanted {
  lassign $opening side low high
  set first_track [expr {($low + $edge_clearance + $pitch - 1) / $pitch * $pitch}]
  set last_track [expr {($high - $edge_clearance) / $pitch * $pitch}]
  set fixed [dict get $taken $side]
  set placed {}
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x name
    set x [expr {max($first_track, min($last_track, ($x + $pitch / 2) / $pitch * $pitch))}]
    set x [free_track $x [concat $fixed [dict values $placed]] $spacing $pitch]
    dict set placed $name $x
  }
  set limit [expr {$last_track + $spacing}]
  foreach name [lreverse [dict keys $placed]] {
    set x [expr {min([dict get $placed $name], $limit - $spacing)}]
    set x [free_track $x $fixed $spacing [expr {-$pitch}]]
    dict set placed $name $x
    set limit $x
  }
  if {[tcl::mathfunc::min {*}[dict values $placed]] < $first_track} {
    error "scan stitch: the scan pins [dict keys $placed] do not fit into the opening at [ord::dbu_to_microns $low] um"
  }
  set taken_here [concat $fixed [dict values $placed]]
  dict set taken $side $taken_here
  dict for {name x} $placed {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [expr {$side eq "south" ? [$die yMin] + $height / 2 : [$die yMax] - $height / 2}]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    puts [format "scan stitch: %s on the %s edge at x = %.2f um" $name $side [ord::dbu_to_microns $x]]
  }
}
foreach name $moved {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# The old drivers of scan_out, and what fed only them
while {[llength $unloaded]} {
  set inst [$block findInst [lindex $unloaded 0]]
  set unloaded [lrange $unloaded 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # Shared tie nets are dont_touch, and the gates that tied the scan outputs
    # low hang on them.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      lappend unloaded [[$driver getInst] getName]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Buffer tree of scan_en
build_buffer_tree scan_en [lrange $scan_tree_buffers end end] $scan_tree_fanout $scan_stripe
size_buffer_tree scan_en $scan_tree_buffers $scan_tree_slew

check_supplies 1
check_timing_setup

save_stage 7_stitch
write_def $layout/7_stitch.def
