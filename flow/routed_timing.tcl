# Timing of a layout, one mode and one corner a session as sign-off times it,
# with the slack of every endpoint for the run record and the correlation with
# sign-off. The final layout is timed on its extracted parasitics, and an
# earlier stage (TIMING_STAGE) on the router's estimates.

source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set out $::env(OUT)
set_thread_count $threads
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "12_final"}]
read_db $layout/$stage.odb
read_timing
# Parasitics come first, because the port budgets count from the mean clock
# arrival at the registers, which the SDC reads as it is sourced.
if {$stage eq "12_final"} {
  read_spef $::env(SPEF_DIR)/$corner.spef
} else {
  set_parasitics
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
set constraints constraints/aoa_$mode.sdc
read_constraints
set_propagated_clock [all_clocks]

# Worst slack of each register, macro and output endpoint, setup and hold
set endpoints [concat [get_pins [all_registers -data_pins]] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend endpoints $pin
    }
  }
}
set file [open $out/$mode.$corner.tsv w]
foreach {side property} {max slack_max min slack_min} {
  foreach endpoint $endpoints {
    set slack [get_property $endpoint $property]
    if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e6} {
      continue
    }
    puts $file "$side\t[get_full_name $endpoint]\t[format %.4f $slack]"
  }
}
close $file

with_output_to_variable text {
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -max_fanout
}
puts $text
puts "routed timing: $mode at $corner in $out/$mode.$corner.tsv"
