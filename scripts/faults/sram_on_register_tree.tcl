# Bad layout for the clock report: every SRAM clock pin moved onto the nearest
# leaf of the register tree and routed again, so the macros lose their lead

source flow/settings.tcl
set_thread_count $threads
read_db $layout/12_final.odb
set block [ord::get_db_block]
set fault $::env(FAULT_DIR)
file mkdir $fault

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]]} {
    lappend leaves $net
  }
}

remove_fillers
global_route -start_incremental
foreach pin [macro_clock_pins] {
  lassign [split $pin /] inst_name
  set iterm [[$block findInst $inst_name] findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach net $leaves {
    set box [$net getTermBBox]
    set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2)) + abs(($y - ([$box yMin] + [$box yMax]) / 2))}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $nearest
  foreach net [list $old $nearest] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route
filler_placement $fill_cells
global_connect
check_net_names
write_def $fault/sram_on_register_tree.def
