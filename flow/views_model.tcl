# Liberty timing model of a routed revision at one corner, functional mode

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set_thread_count $threads
read_db $::env(VIEWS_ROUTED)
read_timing
read_spef $::env(VIEWS_SPEF)

# Only this corner is loaded, because with several every model takes the slow
# corner's clock-to-output. The constraints are the mode's without
# set_driving_cell, which would count the clock port's driver into every arc.
set ::clock_tree_built 1
set constraints $::env(VIEWS_SDC)
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format slack_only

# Model
# The writer's stamp is dropped, so that a model rebuilt by another version of
# the tool can still equal a committed one.
set liberty $::env(VIEWS_LIBERTY)
write_timing_model -library_name aoa_$cell_corner($corner) -cell_name [[ord::get_db_block] getName] $liberty.raw
set input [open $liberty.raw]
set text [read $input]
close $input
set output [open $liberty w]
puts -nonewline $output [regsub {^/\* generated-by[^\n]*\*/\n} $text {}]
close $output
file delete $liberty.raw
