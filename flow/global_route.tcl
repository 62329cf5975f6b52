# Global routing, repair on its parasitics, and antenna repair

source flow/settings.tcl
open_stage_corners 9_clock_tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file $reports/global_route.congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
report_corners $reports/global_route_before_repair
global_route -start_incremental

repair_design -case_ports -slew_margin $slew_margin
repair_setup $setup_margin

# Area recovery
# Cells on paths with slack to spare go back to smaller sizes, down to the
# recovery margin, before hold repair pads the short paths.
repair_timing -recover_power 100 -setup_margin $recovery_margin

# The scan_en tree again
# The tree builder moves the clock gates after stitching, and their test
# enables hang on the scan_en tree. A leaf sized on the placement then drove a
# gate 540 um away at 1.86 ns of slew, so the tree is sized again here.
size_buffer_tree scan_en $scan_tree_buffers $scan_tree_slew global_routing

# The reset release trees again
# Sized on the placement, some of their leaves reached 0.9 ns on the routed
# layout, past the production stepping's limit, where the ECO may not touch
# them. They are sized again on the global routes.
foreach root {core_reset_release core_reset_release_n reg_reset_release reg_reset_release_n} {
  if {[llength [get_cells -quiet ${root}_tree_*]]} {
    size_buffer_tree $root $reset_tree_buffers $reset_tree_slew global_routing
  }
}

# Setup repair and recovery can leave a long net behind a small cell, so limits
# are repaired once more before hold repair pads the paths.
repair_design -case_ports -slew_margin $slew_margin

# Snapshot inputs
# Their delay cells are chosen at placement and held dont_touch, so hold repair
# leaves them alone. Where the global routes still read a port short of the
# target at the fast corner, its input register's clock arrives later than the
# port budget's reference, and its delay cell takes the next size.
set block [ord::get_db_block]
set slowed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^snap_(valid|data|cell|pilot)} [$bterm getName]]} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ne $snapshot_port_buffer} {
    continue
  }
  set output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set slack 1e30
  foreach path [find_timing_paths -path_delay min -scenes fast -through [get_pins [$buffer getName]/[[$output getMTerm] getName]] -group_path_count 4] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  if {$slack < $snapshot_hold_target} {
    $buffer setDoNotTouch 0
    replace_cell [$buffer getName] $snapshot_port_slow_buffer
    $buffer setDoNotTouch 1
    incr slowed
  }
}
puts "snapshot inputs: $slowed port delay cells under $snapshot_hold_target ns of fast hold slack are now $snapshot_port_slow_buffer"

foreach name [standard_cell_names] {
  set existing($name) 1
}
unset_dont_use sg13g2_dlygate4sd*
repair_timing -hold -hold_margin $hold_margin
set_dont_use $repair_dont_use
set hold_buffers {}
foreach name [standard_cell_names] {
  if {![info exists existing($name)]} {
    lappend hold_buffers $name
  }
}
set file [open $layout/hold_buffers.10_global_route.txt w]
puts $file [join $hold_buffers "\n"]
close $file
puts "global route: [llength $hold_buffers] cells added by hold repair"

detailed_placement
check_placement -verbose
global_route -end_incremental

# A full route of the repaired design
# The incremental updates route the nets that repair touched around all the
# others, and left a track of overflow at the mouth of gap 1 where a full route
# of the same placement leaves none. So the routes are made again from scratch,
# and the detailed router takes these. The router keeps its earlier congestion
# markers and would write them into the new report, so they go first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $reports/global_route.congestion.rpt
global_route -congestion_report_file $reports/global_route.congestion.rpt

# Antennas
# A margin below the kit's ratios leaves room for what detailed routing adds.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas]
puts "global route: $antennas antenna violations after repair"

# Reports
estimate_parasitics -global_routing
report_corners $reports/global_route
# The router writes the report only when some gcell is over capacity.
set congested 0
set overflow 0
if {[file exists $reports/global_route.congestion.rpt]} {
  set file [open $reports/global_route.congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr congested
      incr overflow $excess
    }
  }
  close $file
}
puts "global route: $congested gcells over capacity, $overflow tracks of overflow"

save_stage 10_global_route
