# Port timing of one corner, from the routed block (flat) or from its views
# (model), for scripts/check_views_compare.tcl

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set_thread_count $threads

# Flat: the routed database with its SPEF and the revision's written SDC.
# Model: the LEF abstract and Liberty model in an empty top that brings every
# port out, timed by the mode's own SDC.
if {$side eq "flat"} {
  read_db $::env(VIEWS_ROUTED)
  read_timing
  read_spef $::env(VIEWS_SPEF)
  set constraints $::env(VIEWS_SDC)
} elseif {$side eq "model"} {
  read_lef $tech_lef
  read_lef $::env(VIEWS_LEF)
  read_liberty [cell_library $corner]
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog scripts/check_views_top.v
  link_design aoa_top
  set constraints constraints/aoa_func.sdc
} else {
  error "views check: VIEWS_SIDE must be flat or model, not $side"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Inputs give the latest and earliest arrival at the port that still meet
# setup and hold, outputs their late and early arrival. Neither depends on
# the reference pin that the port delays count from.
set inputs [get_ports {snap_valid snap_data[*] snap_cell[*] snap_pilot rpt_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {snap_ready rpt_valid rpt_data[*] reg_ack reg_rdata[*]}]

proc value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

set output [open $::env(VIEWS_MEASURED) w]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrival [value $port arrival_max_$edge]
    set slack [value $port slack_max_$edge]
    puts $output [join [list $name setup $edge [expr {"none" in [list $arrival $slack] ? "none" : [format %.6f [expr {$arrival + $slack}]]}]] \t]
    set arrival [value $port arrival_min_$edge]
    set slack [value $port slack_min_$edge]
    puts $output [join [list $name hold $edge [expr {"none" in [list $arrival $slack] ? "none" : [format %.6f [expr {$arrival - $slack}]]}]] \t]
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    puts $output [join [list $name late $edge [value $port arrival_max_$edge]] \t]
    puts $output [join [list $name early $edge [value $port arrival_min_$edge]] \t]
  }
}
close $output
puts "views check: $side $corner, [llength $inputs] inputs and [llength $outputs] outputs measured"
