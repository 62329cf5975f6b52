# Detailed routing and timing on extracted parasitics

source flow/settings.tcl
set ::clock_tree_built 1
open_stage_corners 10_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

# Route
# A route that has not closed after the time limit stops with its markers left,
# so that the stage ends and the report says where it stuck.
detailed_route -output_drc $reports/detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file $reports/detailed_route.antenna.rpt]
puts "detailed route: $antennas antenna violations"

save_stage 11_detailed_route

# Timing on extracted parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_corners $reports/detailed_route
