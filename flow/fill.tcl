# Fill cells, supplies, and the final database

source flow/settings.tcl
set ::clock_tree_built 1
open_stage_corners 11_detailed_route

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 0
check_net_names

save_stage 12_final
write_def $layout/12_final.def
report_design_area
