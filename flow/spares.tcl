# Spare cells: islands of one scan flop and a few gates wherever standard cells sit

source flow/settings.tcl
open_stage 6_global

set db [ord::get_db]
set block [ord::get_db_block]

# Bands
# The bank rows and the manifold row block Metal1 to Metal4, so a change can
# only reach a spare in its own band: the south band up to the top of bank row
# S2, the center band, the north row beside the manifold banks, and the
# corridor, whose fence keeps its own cells. The free column of row S2 counts
# to the south band, although no macro parts it from the center band.
set roles [macro_roles]
set south_top 0
for {set index 0} {$index < $bank_count} {incr index} {
  set south_top [expr {max($south_top, [[[lindex [dict get $roles bank$index] 0] getBBox] yMax])}]
}
set north_bottom [expr {min([[[lindex [dict get $roles manifold_a] 0] getBBox] yMin], \
  [[[lindex [dict get $roles manifold_b] 0] getBBox] yMin])}]
set corridor [lindex [[$block findRegion corridor] getBoundaries] 0]
set corridor_group [$block findGroup corridor]

proc band_of {x y} {
  global south_top north_bottom corridor
  if {$y < $south_top} {
    return south
  }
  if {$y < $north_bottom} {
    return center
  }
  if {$x >= [$corridor xMin] && $x <= [$corridor xMax]} {
    return corridor
  }
  return north
}

# Rows by query
# The row nearest a place, among the rows that reach its x, is where the
# legalizer will put a cell from there, so it also gives the cell's band.
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $row
}]

proc row_at {x y} {
  global rows
  set best ""
  foreach entry $rows {
    lassign $entry x_low x_high y_row row
    if {$x < $x_low || $x >= $x_high} {
      continue
    }
    set distance [expr {abs($y_row - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

# Standard cells in bins
# Each bin keeps its cell count with the control logic counted twice, and the
# sum of its cells' places, so that an island lands on its cells. Its band is
# that of the row nearest its centre of cells.
set bin [ord::microns_to_dbu $spare_bin]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  set weight [expr {[regexp $spare_control_units [$inst getName]] ? $spare_control_weight : 1}]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y cells
    dict set bins $key [list [expr {$count + $weight}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$cells + 1}]]
  } else {
    dict set bins $key [list $weight $x $y 1]
  }
}
set keys {}
dict for {cell_key entry} $bins {
  lassign $entry weight sum_x sum_y cells
  set x [expr {$sum_x / $cells}]
  set y [expr {$sum_y / $cells}]
  set row [row_at $x $y]
  if {$row eq ""} {
    error "spares: no row reaches the cells at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  set row_box [$row getBBox]
  set key [list [band_of $x [expr {([$row_box yMin] + [$row_box yMax]) / 2}]] {*}$cell_key]
  lappend keys $key
  set bin_weight($key) $weight
  set bin_place($key) [list $x $y]
}
set cell_bins [llength $keys]

# Empty places count too
# Repair, the trees and the port buffers add cells after this stage, and
# legalization moves cells into places that were empty, such as the south
# band's bank gaps and margins, kept free for the buses so far, the corridor
# beside the north pins, and the holes of the center band (the register tree's
# root once landed on the west edge 305 um from a spare, and a leaf buffer and a
# calibration cell in a hole 301 um from one). There every bin over a row is
# covered, an empty one with the weight of one cell. The north band's rows
# beside the manifold banks stay as they are.
set core [$block getCoreArea]
set clearance [ord::microns_to_dbu $spare_edge_clearance]
foreach row $rows {
  lassign $row x_low x_high y_row
  set band [band_of [expr {($x_low + $x_high) / 2}] $y_row]
  if {$band eq "north"} {
    continue
  }
  for {set column [expr {$x_low / $bin}]} {$column * $bin < $x_high} {incr column} {
    set key [list $band $column [expr {$y_row / $bin}]]
    if {[info exists bin_weight($key)]} {
      continue
    }
    # A row's east end belongs to no row (row_at takes x below xMax), so the
    # place stays a unit inside it. At the end of a bank gap's rows the place
    # fell on the row above the banks, and the island with it.
    set x [expr {max($x_low, min($x_high - 1, $column * $bin + $bin / 2))}]
    lappend keys $key
    set bin_weight($key) 1
    set bin_place($key) [list $x $y_row]
  }
}
puts "spares: $cell_bins bins of $spare_bin um hold standard cells, [expr {[llength $keys] - $cell_bins}] more are empty"

# Cover
# Each bin covers the bins of its band within spare_radius (Manhattan) of its
# centre of cells. Islands are taken greedily, each at the bin that covers the
# most weight still uncovered, until every bin is covered. Gains only fall, so
# a candidate's stale gain bounds its present one.
set radius [ord::microns_to_dbu $spare_radius]
set reach [expr {$radius / $bin + 1}]
foreach key $keys {
  lassign $key band column row
  lassign $bin_place($key) x y
  set covered {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set span [expr {$reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set other [list $band [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![info exists bin_place($other)]} {
        continue
      }
      lassign $bin_place($other) other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= $radius} {
        lappend covered $other
      }
    }
  }
  set covers($key) $covered
}

proc gain {key} {
  global covers bin_weight uncovered
  set total 0
  foreach other $covers($key) {
    if {[info exists uncovered($other)]} {
      incr total $bin_weight($other)
    }
  }
  return $total
}

foreach key $keys {
  set uncovered($key) 1
}
# Bins beside the core's west, south and north edges are covered but hold no
# island: the port buffers stand there, and hold repair resizes them in place.
# The east edge has no port, and its margin beside row S1 is too narrow for an
# island that keeps the clearance.
set candidates {}
foreach key $keys {
  lassign $bin_place($key) x y
  if {$x - [$core xMin] >= $clearance && $y - [$core yMin] >= $clearance && [$core yMax] - $y >= $clearance} {
    lappend candidates $key
  }
}
set queue [lsort -integer -index 1 [lmap key $candidates {list $key [gain $key]}]]
set islands {}
while {[array size uncovered]} {
  if {![llength $queue]} {
    set first [lindex [array names uncovered] 0]
    error "spares: [array size uncovered] bins are out of reach of every island site, such as $first at ([join [lmap value $bin_place($first) {ord::dbu_to_microns $value}] {, }])"
  }
  lassign [lindex $queue end] key stale
  set queue [lrange $queue 0 end-1]
  set present [gain $key]
  if {[llength $queue] && $present < [lindex $queue end 1]} {
    set at [lsearch -bisect -integer -index 1 $queue $present]
    set queue [linsert $queue [expr {$at + 1}] [list $key $present]]
    continue
  }
  lappend islands $key
  foreach other $covers($key) {
    unset -nocomplain uncovered($other)
  }
}

# An island taken early can end up with every bin of its cover also covered by
# later ones, which the greedy order does not see. Such islands go, the latest
# taken first.
foreach key $islands {
  foreach other $covers($key) {
    incr cover_count($other)
  }
}
set kept {}
foreach key [lreverse $islands] {
  set needed 0
  foreach other $covers($key) {
    if {$cover_count($other) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $key
  } else {
    foreach other $covers($key) {
      incr cover_count($other) -1
    }
  }
}
puts "spares: [expr {[llength $islands] - [llength $kept]}] of [llength $islands] islands were covered by the others"
set islands [lreverse $kept]

# Budget
set island_area 0.0
foreach {type master} $spare_cells {
  set master_object [$db findMaster $master]
  set island_area [expr {$island_area + [ord::dbu_to_microns [$master_object getWidth]] * [ord::dbu_to_microns [$master_object getHeight]]}]
}
set island_area [expr {$island_area + $spare_ties * [ord::dbu_to_microns [[$db findMaster $spare_tie] getWidth]] * [ord::dbu_to_microns [[$db findMaster $spare_tie] getHeight]]}]
set spare_area [expr {[llength $islands] * $island_area}]
puts [format "spares: %d islands of %.2f um2, %.0f um2 in all" [llength $islands] $island_area $spare_area]
if {$spare_area > $spare_area_limit} {
  error "spares: [llength $islands] islands take $spare_area um2, more than the $spare_area_limit um2 that the outline leaves"
}

# Neighbours
# A spare flop takes the clock of its band's logic, on the clock net itself,
# and that clock's own reset: the net on the reset pins of most of its flops,
# which the domain's reset synchronizer drives. Resets that logic derives for
# one register alone, and tied ones, are left aside.
array set reset_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    continue
  }
  set driver [driver_of $reset]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver] || [[[$driver getInst] getMaster] getName] in $tie_cells} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  dict incr reset_loads($clock) [$reset getName]
}
proc domain_reset {clock} {
  global reset_loads block
  if {![info exists reset_loads($clock)]} {
    error "spares: no flop of $clock has a reset"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $reset_loads($clock)]
  return [$block findNet [lindex $ranked 0]]
}
foreach clock [lsort [array names reset_loads]] {
  set net [domain_reset $clock]
  puts "spares: $clock flops reset from [$net getName] ([dict get $reset_loads($clock) [$net getName]] flops)"
}

# Islands
# Supplies and ties are joined before anything is marked dont_touch. The gates'
# inputs share the island's tie cells, at most tie_fanout to each.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set made {}
set index 0
foreach key $islands {
  lassign $key band column row_index

  # The island takes the least crowded bin of its band next to the chosen
  # one, so that the legalizer pushes the fewest cells aside.
  set site $key
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set other [list $band [expr {$column + $dx}] [expr {$row_index + $dy}]]
      if {[info exists bin_weight($other)] && $bin_weight($other) < $bin_weight($site)} {
        set site $other
      }
    }
  }
  lassign $bin_place($site) x y
  set row [row_at $x $y]
  if {$row eq ""} {
    error "spares: no row under island $index at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  # In the west margin and the gaps the rows run on across a band's edge, and
  # the legalizer split an island that stood on the edge between two bands. An
  # island there is kept a few rows inside its own band.
  set row_box [$row getBBox]
  set row_height [$row_box dy]
  set inside [expr {10 * $row_height}]
  foreach edge [list $south_top $north_bottom] {
    if {[$row_box yMin] < $edge + $inside && [$row_box yMax] > $edge - $inside} {
      set lower [expr {($band eq "south" && $edge == $south_top) || ($band eq "center" && $edge == $north_bottom)}]
      set y_inside [expr {$lower ? $edge - $inside - $row_height / 2 : $edge + $inside + $row_height / 2}]
      set moved [row_at $x $y_inside]
      if {$moved ne ""} {
        set row $moved
        set row_box [$row getBBox]
      }
    }
  }
  set site_width [[$row getSite] getWidth]
  set place_x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
  set place_y [$row_box yMin]
  set clock [expr {[dict exists $spare_band_clock $band] ? [dict get $spare_band_clock $band] : "core_clk"}]

  set cells {}
  foreach {type master} $spare_cells {
    lappend cells [odb::dbInst_create $block [$db findMaster $master] "${spare_prefix}${index}_$type"]
  }
  set ties {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set tie_inst [odb::dbInst_create $block [$db findMaster $spare_tie] "${spare_prefix}${index}_tie_$tie"]
    set tie_net [odb::dbNet_create $block "${spare_prefix}${index}_low_$tie"]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend ties $tie_inst $tie_net
    lappend cells $tie_inst
  }

  # Inputs: the flop's clock, reset and scan enable, every other input tied low
  set tied 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] findMTerm SCD] ne "NULL" && $pin in {CLK RESET_B SCE SCD}} {
        switch $pin {
          CLK { $iterm connect [[$block findBTerm $clock] getNet] }
          RESET_B { $iterm connect [domain_reset $clock] }
          SCE { $iterm connect $scan_enable }
        }
        continue
      }
      $iterm connect [lindex $ties [expr {2 * ($tied / $tie_fanout) + 1}]]
      incr tied
    }
  }
  if {$tied > $spare_ties * $tie_fanout} {
    error "spares: an island has $tied tied inputs, more than $spare_ties tie cells take"
  }

  # Side by side along the row, each PLACED for the legalizer
  set offset 0
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {min($place_x + $offset, [$row_box xMax] - [[$inst getMaster] getWidth])}] $place_y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    if {$band eq "corridor"} {
      $corridor_group addInst $inst
    }
  }
  lappend made {*}$cells
  puts [format "spares: island %d in the %s band at (%.2f, %.2f), %s" $index $band \
    [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y] $clock]
  incr index
}
$scan_enable setDoNotTouch 1
global_connect
check_supplies 1

# Keep
# The gates, the tie cells and their nets become dont_touch once they are joined.
# The flops stay free for the tree builder.
foreach inst $made {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spares: [llength $made] cells in [llength $islands] islands"

report_design_area
save_stage 6_spares
