# Design repair and detailed placement

source flow/settings.tcl
open_stage 7_stitch

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

# Slew, load and fanout, also on the nets of ports under case analysis
estimate_parasitics -placement
repair_design -case_ports

# Setup, still with ideal clocks
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 0

# Reports
estimate_parasitics -placement
set report $reports/detailed_place
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report.endpoints.rpt
with_output_to_variable summary {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}
puts $summary
set summary_file [open $report.summary.rpt w]
puts $summary_file $summary
close $summary_file

save_stage 8_detailed
write_def $layout/8_detailed.def
write_verilog $layout/8_detailed.v

# Congestion estimate of the placement, for the run record only
global_route -allow_congestion -congestion_report_file $reports/detailed_place.congestion.rpt
set congested 0
set overflow 0
set file [open $reports/detailed_place.congestion.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    incr congested
    incr overflow $excess
  }
}
close $file
puts "congestion: $congested gcells over capacity, $overflow tracks of overflow"
