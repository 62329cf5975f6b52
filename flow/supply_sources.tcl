# Supply feed points for sign-off's IR drop: the crossings of the chip's
# TopMetal2 straps with the block's TopMetal1 straps, read from the final DEF

source flow/settings.tcl
read_views
read_def $::env(ROUTED)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# TopMetal1 straps of a net, as x of the centre line and the y range, in um
proc straps_of {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$shape getDY] <= [$shape getDX]} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  return $straps
}

# Every TopMetal2 strap of a net joins every TopMetal1 strap of that net that
# it crosses, and each crossing is one feed point.
set lines {}
foreach net {VDD VSS} {
  set straps [straps_of $net]
  if {![llength $straps]} {
    error "supply sources: $net has no TopMetal1 strap"
  }
  set points {}
  for {set y $chip_tm2_offset($net)} {$y < $die_top} {set y [expr {$y + $chip_tm2_pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x low high
      if {$y >= $low && $y <= $high} {
        lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "supply sources: no TopMetal2 strap of $net crosses its TopMetal1 straps"
  }
  puts "supply sources: $net, [llength $straps] TopMetal1 straps, [llength $points] feed points"
  lappend lines "$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(OUT) w]
puts $file "# Feed points of the supplies where the chip's TopMetal2 straps cross the"
puts $file "# block's TopMetal1 straps. Written by flow/supply_sources.tcl from the final DEF."
puts $file "\[power.sources\]"
puts $file [join $lines "\n"]
close $file
