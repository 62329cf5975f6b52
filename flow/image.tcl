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
# Cells under about a pixel are not drawn at all, so the picture is saved at
# twice the width that the documents use and scaled down afterwards.
save_image -width 1600 {*}$options $::env(IMAGE)
