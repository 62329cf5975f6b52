# Floorplan and scan targets of a placed aoa layout, read from its DEF

source flow/settings.tcl
read_views
read_def $::env(CHECKED)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# A miss whose item stands in signoff/pending (a key without a colon, as
# floorplan_utilization) is reported but does not fail the check, and a pending
# item that passes fails it, so that its row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    set key [lindex [string trim $line] 0]
    if {[string match floorplan_* $key]} {
      lappend pending $key
    }
  }
  close $file
}
set missed {}

proc fail {message} {
  global failures item pending missed
  lappend missed $item
  if {$item in $pending} {
    puts "PEND $message ($item)"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Utilization: cell area without fill, plus macros, over the core
set item floorplan_utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# A DEF with routed signal wires is judged at the target, a placed one below it
# by the growth still to come. STAGE=placed or STAGE=routed overrides the guess.
set stage placed
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set stage routed
    break
  }
}
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
if {$stage eq "routed"} {
  set expected $utilization_target
} elseif {$stage eq "placed"} {
  set expected [expr {$utilization_target - $utilization_growth - $utilization_eco}]
} else {
  error "utilization: unknown stage $stage"
}
set low [expr {$expected - $utilization_tolerance}]
set high [expr {$expected + $utilization_tolerance}]
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %s window %.1f%% to %.1f%%" \
  $utilization $cell_area $macro_area $core_area $stage $low $high]
if {$utilization < $low || $utilization > $high} {
  fail $summary
} else {
  pass $summary
}

# ECO allowance
# The routed base must leave room under the target for the production ECO's
# 1,500 cells at the largest delay cell's area, since that fixed the outline.
# Only the base is judged so (ECO_ALLOWANCE=1); the production revision holds
# its cells already.
set item floorplan_eco_allowance
if {[info exists ::env(ECO_ALLOWANCE)] && $::env(ECO_ALLOWANCE) eq "1"} {
  set master [[ord::get_db] findMaster $eco_allowance_cell]
  set cells [expr {[info exists ::env(ECO_ALLOWANCE_CELLS)] ? $::env(ECO_ALLOWANCE_CELLS) : $eco_allowance_cells}]
  set allowance [expr {$cells * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set with_allowance [expr {100.0 * ($cell_area + $macro_area + $allowance) / $core_area}]
  set summary [format "utilization with the ECO's allowance %.2f%% (%d cells of %s, %.0f um2), at most %.1f%%" \
    $with_allowance $cells $eco_allowance_cell $allowance $utilization_target]
  if {$with_allowance > $utilization_target} {
    fail $summary
  } else {
    pass $summary
  }
}

# Macros: count, rows and orientation
set item floorplan_macros
set found {}
dict for {role insts} [macro_roles] {
  if {$role eq "unknown" || [llength $insts] != 1} {
    fail "macros: [lmap inst $insts {$inst getName}] fit no single role ($role)"
  } else {
    dict set found $role [lindex $insts 0]
  }
}
set expected {bank0 MX bank1 MX bank2 MX bank3 R0 bank4 R0 manifold_a R0 manifold_b R0 table R0 eigen MX}
set macros_ok 1
dict for {role orientation} $expected {
  if {![dict exists $found $role]} {
    fail "macro $role is missing"
    set macros_ok 0
  } elseif {[[dict get $found $role] getOrient] ne $orientation} {
    fail "macro $role is [[dict get $found $role] getOrient], not $orientation"
    set macros_ok 0
  }
}
set placed [dict size $found]
if {$placed == [dict size $expected]} {
  set bottom [$core yMin]
  set top [$core yMax]
  foreach bank {bank0 bank1 bank2} {
    if {[lindex [box_of [dict get $found $bank]] 1] != $bottom} {
      fail "$bank (row S1) is not on the core's south edge"
      set macros_ok 0
    }
  }
  # Row S2's banks are level at the top, channel CS at least channel_cs above
  # row S1, and the third column holds the eigenvector store at its foot and no
  # bank.
  set s1_top [lindex [box_of [dict get $found bank0]] 3]
  set s2_bottom [lindex [box_of [dict get $found bank3]] 1]
  if {[lindex [box_of [dict get $found bank4]] 3] != [lindex [box_of [dict get $found bank3]] 3]} {
    fail "bank4 does not stand level with the top of bank3 in row S2"
    set macros_ok 0
  }
  if {$s2_bottom - $s1_top < [ord::microns_to_dbu $channel_cs]} {
    fail "channel CS is [ord::dbu_to_microns [expr {$s2_bottom - $s1_top}]] um tall, less than $channel_cs um"
    set macros_ok 0
  }
  set s2_top [lindex [box_of [dict get $found bank3]] 3]
  set free_x [lindex [box_of [dict get $found bank2]] 0]
  set eigen [dict get $found eigen]
  if {[lindex [box_of $eigen] 0] != $free_x || [lindex [box_of $eigen] 1] != $s2_bottom} {
    fail "the eigenvector store is not at the foot of the third column of row S2"
    set macros_ok 0
  }
  foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$inst ne $eigen && $x2 > $free_x && $y1 < $s2_top && $y2 > $s2_bottom} {
      fail "[$inst getName] stands in the third column of row S2"
      set macros_ok 0
    }
  }
  foreach manifold {manifold_a manifold_b} {
    if {[lindex [box_of [dict get $found $manifold]] 3] != $top} {
      fail "$manifold (row N1) is not on the core's north edge"
      set macros_ok 0
    }
  }
}
if {$macros_ok} {
  pass "macros: all [llength $macros] in their rows and orientations"
}

set faults [macro_placement_faults]
if {[llength $faults]} {
  fail "macros: [join $faults {, }]"
} else {
  pass "macros: inside the core, on the grid, apart"
}

# Keep-outs: no row and no cell within the halo of a macro
set item floorplan_keep_outs
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  lappend keep_outs [list [$inst getName] [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr rows_inside
    }
  }
}
# Cells are held to the halo once they stand in rows, and before that only to
# the macros themselves, since global placement leaves them loose.
array set row_bottoms {}
foreach row [$block getRows] {
  set row_bottoms([[$row getBBox] yMin]) 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![info exists row_bottoms([lindex [box_of $inst] 1])]} {
    set legal 0
    break
  }
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  foreach keep_out $keep_outs {
    lassign $keep_out name kx1 ky1 kx2 ky2
    if {!$legal} {
      set margin [expr {$halo - 1}]
      set kx1 [expr {$kx1 + $margin}]
      set ky1 [expr {$ky1 + $margin}]
      set kx2 [expr {$kx2 - $margin}]
      set ky2 [expr {$ky2 - $margin}]
    }
    if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
      if {$cells_inside < 5} {
        puts "     [$inst getName] lies in the keep-out of $name"
      }
      incr cells_inside
    }
  }
}
set reach [expr {$legal ? "within $macro_halo um of" : "on"}]
if {$rows_inside || $cells_inside} {
  fail "keep-outs: $rows_inside rows within $macro_halo um of a macro, $cells_inside cells $reach a macro"
} else {
  pass "keep-outs: no row within $macro_halo um of a macro, no cell $reach a macro"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  fail "blockages: $soft soft ones over the bus channels, 4 expected"
} else {
  pass "blockages: $soft soft ones over the bus channels"
}

# Corridor: fenced for the north port logic, which lies inside it
set item floorplan_corridor
set region [$block findRegion corridor]
if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
  fail "corridor: no exclusive fence"
} else {
  set box [lindex [$region getBoundaries] 0]
  set outside 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![regexp $corridor_units [$inst getName]]} {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if {$x1 < [$box xMin] || $x2 > [$box xMax] || $y1 < [$box yMin] || $y2 > [$box yMax]} {
      incr outside
    } else {
      incr inside
    }
  }
  if {$outside} {
    fail "corridor: $outside cells of the north port logic lie outside the fence"
  } else {
    pass "corridor: $inside cells of the north port logic inside the fence"
  }
}

# Pin sides
set item floorplan_pins
if {$placed == [dict size $expected]} {
  set south_top 0
  for {set index 0} {$index < $bank_count} {incr index} {
    set south_top [expr {max($south_top, [lindex [box_of [dict get $found bank$index]] 3])}]
  }
  set north_bottom [lindex [box_of [dict get $found manifold_a]] 1]
  set corridor_west [lindex [box_of [dict get $found manifold_a]] 2]
  set corridor_east [lindex [box_of [dict get $found manifold_b]] 0]
  set margin_east [lindex [box_of [dict get $found bank0]] 0]
  set die [$block getDieArea]
  set pin_layers [concat $pin_hor_layers $pin_ver_layers]
  proc covered_by_bank {x} {
    global found
    foreach bank {bank0 bank1 bank2} {
      lassign [box_of [dict get $found $bank]] x_low - x_high
      if {$x >= $x_low && $x <= $x_high} {
        return 1
      }
    }
    return 0
  }
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^(snap_|core_)} $name]} {
      set ok [expr {[$box xMin] == [$die xMin] && $y > $south_top && $y < $north_bottom}]
      set place "west edge of the center band"
    } elseif {[regexp {^(rpt_|reg_)} $name]} {
      set ok [expr {[$box yMax] == [$die yMax] && $x > $corridor_west && $x < $corridor_east}]
      set place "north edge of the corridor"
    } elseif {$name in {scan_in[7] scan_out[7]}} {
      set ok [expr {[$box yMax] == [$die yMax] && $x > $corridor_west && $x < $corridor_east}]
      set place "north edge of the corridor"
    } elseif {[regexp {^scan_(in|out)} $name]} {
      set ok [expr {[$box yMin] == [$die yMin] && ![covered_by_bank $x]}]
      set place "south edge, in an opening of row S1"
    } else {
      set ok [expr {[$box yMin] == [$die yMin] && $x < $margin_east}]
      set place "south edge of the west margin"
    }
    if {!$ok || $layer ni $pin_layers} {
      if {$misplaced < 5} {
        puts "     $name is not on the $place, or on $layer"
      }
      incr misplaced
    }
  }
  if {$misplaced} {
    fail "pins: $misplaced ports off their side or layer"
  } else {
    pass "pins: every port on its side and layer"
  }
}

# Scan chains
# Each chain runs from scan_in[k] through SCD and Q to the gate that drives
# scan_out[k] with scan_en. Repair may put buffers, inverters and hold delay
# cells into a link or behind the gate, so the tracer passes any cell with one
# signal input and one output.
set item floorplan_scan
proc single_input_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      if {$output ne ""} {
        return ""
      }
      set output $iterm
    }
  }
  expr {$inputs == 1 ? $output : ""}
}

proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [single_input_output [$iterm getInst]]
      if {$output ne ""} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# The scan_out gate may be resized by repair
set scan_gate_family [regsub {_[0-9]+$} $scan_gate {}]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    fail "scan: [$inst getName] is not a scan flop"
  }
}
set chain_failures 0
for {set index 0} {$index < 8} {incr index} {
  set domain [expr {$index < $core_chains ? "core_clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ended 0
  set last ""
  while {!$ended} {
    set loads [loads_through_buffers $net]
    set next [lmap load $loads {
      expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}
    }]
    set gates {}
    foreach load $loads {
      if {[string match *dbITerm* $load] && [string match ${scan_gate_family}_* [[[$load getInst] getMaster] getName]]} {
        set output [[[$load getInst] findITerm X] getNet]
        if {$output ne "NULL" && [llength [lmap end [loads_through_buffers $output] {
              expr {[string match *dbBTerm* $end] ? $end : [continue]}}]]} {
          lappend gates $load
        }
      }
    }
    if {[llength $next] == 1 && ![llength $gates]} {
      set flop [[lindex $next 0] getInst]
      if {[dict get $scan_flops [$flop getName]]} {
        fail "scan: chain $index meets [$flop getName] a second time"
        incr chain_failures
        break
      }
      dict set scan_flops [$flop getName] 1
      set clock [source_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $domain} {
        fail "scan: chain $index ($domain) holds [$flop getName], clocked from $clock"
        incr chain_failures
      }
      if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} {
        fail "scan: SCE of [$flop getName] is not on scan_en"
        incr chain_failures
      }
      set last $flop
      set net [[$flop findITerm Q] getNet]
      incr length
    } elseif {[llength $gates] == 1 && ![llength $next]} {
      set gate [[lindex $gates 0] getInst]
      set output [[$gate findITerm X] getNet]
      set port [lindex [lmap end [loads_through_buffers $output] {
        expr {[string match *dbBTerm* $end] ? $end : [continue]}}] 0]
      set enable [[$gate findITerm [expr {[[lindex $gates 0] getMTerm] eq [[$gate findITerm A] getMTerm] ? "B" : "A"}]] getNet]
      if {$port eq "" || [$port getName] ne "scan_out\[$index\]" || [source_port $enable] ne "scan_en"} {
        fail "scan: chain $index does not end in scan_en AND its last flop on scan_out\[$index\]"
        incr chain_failures
      }
      set ended 1
    } else {
      fail "scan: chain $index forks or stops after $length flops"
      incr chain_failures
      break
    }
  }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set driver [driver_of $data]
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      set source [$driver getInst]
      set source_clock [expr {[[$source getMaster] findMTerm CLK] ne "NULL" ? [source_port [[$source findITerm CLK] getNet]] : ""}]
      if {[string match sg13g2_tie* [[$source getMaster] getName]] || ($source_clock ne "" && $source_clock ne $domain)} {
        fail "scan: chain $index ends on [$last getName], the first stage of a synchronizer"
        incr chain_failures
      }
    }
  }
  puts "     chain $index: $length flops on $domain"
}
# scan_en reaches the flops through a tree, not a chain of buffers
proc buffer_depth {net} {
  global depths
  set name [$net getName]
  if {![info exists depths($name)]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]
        || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set depths($name) 0
    } else {
      set depths($name) [expr {1 + [buffer_depth [[[$driver getInst] findITerm A] getNet]]}]
    }
  }
  return $depths($name)
}
set deepest 0
foreach name [dict keys $scan_flops] {
  set depth [buffer_depth [[[$block findInst $name] findITerm SCE] getNet]]
  set deepest [expr {max($deepest, $depth)}]
}
set allowed [expr {int(ceil(log([dict size $scan_flops]) / log($scan_tree_fanout))) + 2}]
if {$deepest > $allowed} {
  fail "scan: scan_en passes $deepest buffers to reach a flop, $allowed at most for a tree"
} else {
  pass "scan: scan_en reaches every flop through at most $deepest buffers"
}

set unchained [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
if {$unchained} {
  fail "scan: $unchained scan flops are on no chain"
} elseif {!$chain_failures} {
  pass "scan: 8 chains hold all [dict size $scan_flops] scan flops"
}

# Routing layers
set item floorplan_layers
set allowed_supply {Metal1 Metal5 TopMetal1}
set layer_failures 0
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} {
  fail "layers: signals are routed on $min_layer to $max_layer"
  incr layer_failures
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed_supply} {
        fail "layers: [$net getName] has a strap on $layer"
        incr layer_failures
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      lappend layers [[$path cget -layer] getName]
      while {[$paths getNextShape $path_shape]} {
        lappend layers [[$path_shape cget -layer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {[string match Top* $layer]} {
        fail "layers: [$net getName] is routed on $layer"
        incr layer_failures
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "layers: no supply pin $name"
    incr layer_failures
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "layers: a pin of $name lies on [[$box getTechLayer] getName]"
        incr layer_failures
      }
    }
  }
}
if {!$layer_failures} {
  pass "layers: signals on $min_layer to $max_layer, supplies on [join $allowed_supply {, }], supply pins on TopMetal1"
}

foreach key $pending {
  if {$key ni $missed} {
    puts "FAIL $key passes, so its row in signoff/pending must go"
    incr failures
  }
}
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
