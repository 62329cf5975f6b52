# Detailed routing and timing on extracted parasitics

source flow/settings.tcl
set ::clock_tree_built 1
open_stage_corners 10_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

# Route
# A route that has not closed after the time limit stops with its markers left,
# so that the stage ends and the report says where it stuck.
detailed_route -output_drc $reports/detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Joints that the extractor cannot follow
# Where four wire ends of one layer meet on a via, the extractor of sign-off
# and of the clock report leaves one of the wires out of the net's parasitics,
# so the net counts as open there although its metal is whole (on the first
# routed layout of the derivative, u_reg_core._0924_). The router draws the
# same joint again for the same places, so the cell whose pin holds the via
# moves two sites and its nets are routed again.
proc via_joints {} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set joints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    array unset ends
    array unset vias
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set last [list [[$path cget -layer] getName] [$point getX] [$point getY]]
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        set here [list [[$shape cget -layer] getName] [$point getX] [$point getY]]
        if {[[$shape cget -shape] isVia]} {
          set vias([$point getX],[$point getY]) 1
        } else {
          incr ends([join $last ,])
          incr ends([join $here ,])
        }
        set last $here
      }
    }
    foreach key [array names ends] {
      lassign [split $key ,] layer x y
      if {$ends($key) >= 4 && [info exists vias($x,$y)]} {
        lappend joints [list $net $x $y]
      }
    }
  }
  return $joints
}

set joints [via_joints]
if {[llength $joints]} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  foreach joint $joints {
    lassign $joint net x y
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + 2 * $site}] $inst_y
        lappend moved $inst
        puts "detailed route: [$net getName] has a joint on a via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), [$inst getName] moves"
      }
    }
  }
  foreach inst [$block getInsts] {
    set place([$inst getName]) [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if {$inst in $moved || $place([$inst getName]) ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
  check_placement -verbose
  if {[llength [via_joints]]} {
    error "detailed route: joints on vias are left after the cells moved: [via_joints]"
  }
}
puts "detailed route: [llength $joints] joints on vias mended"

set antennas [check_antennas -report_file $reports/detailed_route.antenna.rpt]
puts "detailed route: $antennas antenna violations"

save_stage 11_detailed_route

# Timing on extracted parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_corners $reports/detailed_route
