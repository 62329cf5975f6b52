# Setup slack of every endpoint under a threshold at the slow corner, with the
# startpoint of its worst path, for the study of a new clock (TIMING_STAGE,
# STUDY_THRESHOLD, OUT). The tree is built from 9_clock_tree on, so clocks are
# propagated there and ideal before it.

source flow/settings.tcl
set_thread_count $threads
set stage $::env(TIMING_STAGE)
set threshold [expr {[info exists ::env(STUDY_THRESHOLD)] ? $::env(STUDY_THRESHOLD) : 0.5}]
read_db $layout/$stage.odb
read_timing
set_parasitics
estimate_parasitics -placement
set tree_built [expr {[llength [get_cells -quiet sram_*_root]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set file [open $::env(OUT) w]
puts $file "endpoint\tslack\tstartpoint"
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $file "$endpoint\t[format %.4f [get_property $path slack]]\t$start"
}
close $file
puts "timing study: $stage, [llength $paths] endpoints under $threshold ns in $::env(OUT)"
