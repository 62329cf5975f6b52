# Pin placement: snapshots west, reports and register port in the north corridor, test south

source flow/settings.tcl
open_stage 2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

proc macro_box {role} {
  global roles
  set box [[lindex [dict get $roles $role] 0] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bands from the placed macros
set roles [macro_roles]
set south_top 0.0
for {set index 0} {$index < $bank_count} {incr index} {
  set south_top [expr {max($south_top, [lindex [macro_box bank$index] 3])}]
}
set manifold_a [macro_box manifold_a]
set manifold_b [macro_box manifold_b]
set north_bottom [lindex $manifold_a 1]
set corridor_west [expr {[lindex $manifold_a 2] + 10}]
set corridor_east [expr {[lindex $manifold_b 0] - 10}]
set west_margin_east [lindex [macro_box bank0] 0]

# Core clock and reset at the middle of the west edge
set middle [expr {($south_top + $north_bottom) / 2}]
set clock_low [expr {$middle - 20}]
set clock_high [expr {$middle + 20}]
set_io_pin_constraint -group -order -pin_names {core_rst_n core_clk} -region left:$clock_low-$clock_high

# Snapshot link over the rest of the center band, lowest bits south
set snapshot_low [list snap_valid snap_pilot {*}[bus snap_cell 7] {*}[bus snap_data 80]]
set snapshot_high [list {*}[lrange [bus snap_data 160] 80 end] snap_ready]
set_io_pin_constraint -group -order -pin_names $snapshot_low \
  -region left:[expr {$south_top + 10}]-[expr {$clock_low - 5}]
set_io_pin_constraint -group -order -pin_names $snapshot_high \
  -region left:[expr {$clock_high + 5}]-[expr {$north_bottom - 10}]

# Report stream and register port in the corridor
set corridor_split [expr {$corridor_west + 0.45 * ($corridor_east - $corridor_west)}]
set report [list rpt_valid rpt_ready {*}[bus rpt_data 64]]
set register [list reg_clk reg_rst_n reg_req reg_write {*}[bus reg_addr 12] {*}[bus reg_wdata 32] reg_ack {*}[bus reg_rdata 32]]
set_io_pin_constraint -group -order -pin_names $report -region top:$corridor_west-$corridor_split
set_io_pin_constraint -group -order -pin_names $register -region top:[expr {$corridor_split + 5}]-$corridor_east

# Test pins in the west margin of the south edge
set test [list scan_en test_mode {*}[bus scan_in 8] {*}[bus scan_out 8]]
set_io_pin_constraint -group -order -pin_names $test -region bottom:[expr {$core_x + 5}]-[expr {$west_margin_east - 10}]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Every port placed and fixed
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "pins: [$bterm getName] is not placed"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

save_stage 3_pins
