# Macro placement: banks in the south band, manifold banks in the north row

source flow/settings.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Find the macros
set roles [macro_roles]
foreach role {bank0 bank1 bank2 bank3 bank4 manifold_a manifold_b table eigen} {
  if {![dict exists $roles $role] || [llength [dict get $roles $role]] != 1} {
    error "macros: no single macro for $role"
  }
}
if {[dict exists $roles unknown]} {
  error "macros: [lmap inst [dict get $roles unknown] {$inst getName}] have no place in the floorplan"
}
set roles [dict map {role insts} $roles {lindex $insts 0}]

lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $manifold_master] manifold_width manifold_height
lassign [master_size $table_master] table_width table_height
lassign [master_size $eigen_master] eigen_width eigen_height

# South band
# S1 sits on the core edge with banks 0 to 2 facing up into channel CS, and S2
# holds banks 3 and 4 facing down into CS. Bank 4, a 512x64 macro, stands level
# with the top of bank 3, so that the channel under it, which also carries the
# buses from gap 1 to banks 1, 2 and 4, is 145 um taller. The third column of
# S2 holds no bank.
set row_s1 0.0
set row_s2 [expr {ceil(($bank_height + $channel_cs) / $row_height) * $row_height}]
set south_top [expr {$row_s2 + $bank_height}]
set placements {}
for {set index 0} {$index < $bank_count} {incr index} {
  set inst [dict get $roles bank$index]
  set column [expr {$index % 3}]
  set row [expr {$index / 3}]
  set x [snap [expr {$west_margin + $column * ($bank_width + $bank_gap)}] $site_width]
  set y [lindex [list $row_s1 $row_s2] $row]
  if {$row == 1} {
    set y [expr {$south_top - [lindex [master_size [[$inst getMaster] getName]] 1]}]
  }
  set orientation [lindex {MX R0} $row]
  lappend placements [list $inst $x $y $orientation]
}

# North row
set row_n1 [expr {$core_height - $manifold_height}]
set manifold_b_x [snap [expr {$manifold_width + $corridor}] $site_width]
lappend placements [list [dict get $roles manifold_a] 0.0 $row_n1 R0]
lappend placements [list [dict get $roles manifold_b] $manifold_b_x $row_n1 R0]

# Center band
# The table sits over the gap between the first two bank columns, facing down
# into the sequencer's channel. The eigenvector store stands at the foot of the
# third column of row S2, level with the bottom of bank 3 and facing up into the
# Jacobi engine, which fills the column above it, so that no macro parts the
# engine and the column stays open to the center band.
set table_x [snap [expr {$west_margin + $bank_width + $bank_gap / 2 - $table_width / 2}] $site_width]
set table_y [snap [expr {$south_top + $table_channel}] $row_height]
lappend placements [list [dict get $roles table] $table_x $table_y R0]
set eigen_x [snap [expr {$west_margin + 2 * ($bank_width + $bank_gap)}] $site_width]
set eigen_y $row_s2
lappend placements [list [dict get $roles eigen] $eigen_x $eigen_y MX]

foreach placement $placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc blockage {x1 y1 x2 y2 {density 0}} {
  global block core_x core_y
  set area [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
  set box [lmap value $area {ord::microns_to_dbu $value}]
  set made [odb::dbBlockage_create $block {*}$box]
  if {$density > 0} {
    $made setMaxDensity $density
  } else {
    $made setSoft
  }
}

# Bus channels of the south band: the west margin, the two gaps and the east
# margin beside row S1. Above S1 the east margin opens into the third column of S2.
set first_column [snap $west_margin $site_width]
blockage 0 $row_s1 [expr {$first_column - $macro_halo}] $south_top
for {set column 1} {$column < 3} {incr column} {
  set gap_right [snap [expr {$west_margin + $column * ($bank_width + $bank_gap)}] $site_width]
  set gap_left [expr {$gap_right - $bank_gap}]
  blockage [expr {$gap_left + $macro_halo}] $row_s1 [expr {$gap_right - $macro_halo}] $south_top
}
set east_edge [expr {[snap [expr {$west_margin + 2 * ($bank_width + $bank_gap)}] $site_width] + $bank_width}]
blockage [expr {$east_edge + $macro_halo}] $row_s1 $core_width [expr {$row_s1 + $bank_height}]

# Corridor between the manifold banks
# Only the register port, its reset synchronizer and the report register are
# placed here. The fence keeps the rest of the logic out, so that the corridor
# keeps free sites for the ECO.
set corridor_box [lmap value [list [expr {$core_x + $manifold_width + $macro_halo}] [expr {$core_y + $row_n1}] \
  [expr {$core_x + $manifold_b_x - $macro_halo}] [expr {$core_y + $core_height}]] {ord::microns_to_dbu $value}]
set region [odb::dbRegion_create $block corridor]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$corridor_box
set group [odb::dbGroup_create $region corridor]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp $corridor_units [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "corridor: $fenced cells fenced"

# Legality
set faults [macro_placement_faults]
if {[llength $faults]} {
  error "macros: [join $faults {, }]"
}
foreach placement $placements {
  set inst [lindex $placement 0]
  set box [$inst getBBox]
  puts [format "macro %-50s %-34s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

save_stage 2_macros
