# Global placement, timing driven

source flow/settings.tcl
open_stage 5_scan

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use

# Tie cells
# Synthesis ties the RESET_B pins of all 8,359 flops without a reset to one
# tiehi cell. The timing-driven placer buffers that net into long inverter
# chains, which timing never sees because the net is constant, so their slew
# stayed unrepaired. Each load gets its own tie cell instead, and the
# separation keeps repair from merging them again.
repair_tie_fanout -separation $tie_separation

# scan_en is held by case analysis and gets its own tree after stitching, so the
# placer must not chain inverters along it.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 1

global_placement -timing_driven -density $place_density

report_design_area
save_stage 6_global
