# Constraints of a routed revision in one mode, as the chip reads them

source flow/settings.tcl
set_thread_count $threads
read_db $::env(VIEWS_ROUTED)

# Port budgets are taken from the register nearest the mean clock arrival at
# every corner, so all three are loaded with their parasitics.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_library $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
set constraints $::env(VIEWS_MODE_SDC)
read_constraints

# The driving cell is written against the slow library by name, which a
# session at another corner doesn't have, so the name is dropped. So are the
# writer's stamp and its list of libraries.
set sdc $::env(VIEWS_SDC)
write_sdc $sdc.raw
set input [open $sdc.raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $sdc w]
puts $output "# aoa, revision $::env(REVISION), written from $constraints on the routed layout"
set driving_cells 0
foreach line $lines {
  if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} {
    incr driving_cells
  }
  puts $output $line
}
close $output
file delete $sdc.raw
puts "sdc: [file tail $sdc] written, $driving_cells driving cells without their library"
