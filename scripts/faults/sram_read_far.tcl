# Bad layout for the clock report: the clock driver and the A_DOUT[0] capture
# register of every 1024x64 macro moved 600 um away and routed again, the driver
# made the smallest buffer, so the clock pin's slew and the read net's load go
# over their bounds

source flow/settings.tcl
set_thread_count $threads
read_db $layout/12_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(FAULT_DIR)
file mkdir $fault

remove_fillers
set core [$block getCoreArea]
set distance [ord::microns_to_dbu 600]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set driver [[driver_of [[$inst findITerm $sram_clock_pin] getNet]] getInst]
  $driver setDoNotTouch 0
  $driver swapMaster [$db findMaster sg13g2_buf_1]
  set read_net [[$inst findITerm {A_DOUT[0]}] getNet]
  set register [lindex [lmap iterm [$read_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  foreach cell [list $driver $register] {
    lassign [$cell getLocation] x y
    set y [expr {$y + $distance < [$core yMax] ? $y + $distance : $y - $distance}]
    $cell setDoNotTouch 0
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend moved $cell
  }
}
puts "fault: [llength $moved] cells moved 600 um"

# Every net of a cell that the legalizer moved is routed again
foreach inst [$block getInsts] {
  set place([$inst getName]) [$inst getLocation]
}
detailed_placement
global_route -start_incremental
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
detailed_route
filler_placement $fill_cells
global_connect
check_net_names
write_def $fault/sram_read_far.def
