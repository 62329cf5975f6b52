# Picture of the placement, read from the DEF

source flow/settings.tcl
read_views
read_def $::env(PLACED)

# Cells, macros and pins only: the grid and the tracks would hide the placement.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names Misc/Scale\ bar}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(IMAGE)
