# Floorplan: die, rows and routing tracks

source flow/settings.tcl

set_thread_count $threads
read_views
read_timing
read_verilog $build/synth/aoa.v
link_design aoa
read_constraints
check_timing_setup

# Die and core
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $site]] ne "NULL"} {
    set site_object $found
  }
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_inset_x}]
set die_height [expr {$core_height + 2 * $core_inset_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$core_inset_x + $core_width}] [expr {$core_inset_y + $core_height}]]

# Tracks
# Every signal layer gets both pitches, so that pins and vias of either
# direction find a track over the cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

report_design_area
save_stage 1_floorplan
