# Bad layout for the hold share: hold repair run with a margin of 1.5 ns, which
# pads nearly every short path of the block

source flow/settings.tcl
set ::clock_tree_built 1
open_stage_corners 9_clock_tree
set_propagated_clock [all_clocks]
set fault $::env(FAULT_DIR)
file mkdir $fault

set_dont_use $repair_dont_use
unset_dont_use sg13g2_dlygate4sd*
estimate_parasitics -placement
foreach name [standard_cell_names] {
  set existing($name) 1
}
repair_timing -hold -hold_margin 1.5 -max_buffer_percent 100 -allow_setup_violations
set file [open $fault/hold_overpadded.txt w]
foreach name [standard_cell_names] {
  if {![info exists existing($name)]} {
    puts $file $name
  }
}
close $file
detailed_placement
write_def $fault/hold_overpadded.def
