# Global placement, timing driven

source flow/settings.tcl
open_stage 5_scan

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

global_placement -timing_driven -density $place_density

report_design_area
save_stage 6_global
