# Routing of the changed nets alone, with every other net held as special wiring

source flow/settings.tcl
set patched_def $::env(PATCHED_DEF)
set routed_def $::env(ROUTED_DEF)
set out $::env(OUT)
set revision $::env(REVISION)

# The router moves the neighbours of the nets that it routes, so the changed
# nets are routed in a scratch design read from the patched DEF, in which every
# other net is special and its wires and vias are special wiring. The router
# neither moves nor routes those again.
set_thread_count $threads
read_views
read_def $patched_def
apply_stage_options
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

set file [open $out/changed_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: changed net $name is not in $patched_def"
  }
  if {[$net getWire] ne "NULL"} {
    error "route: changed net $name still has wires"
  }
  set is_changed($name) 1
}

# Held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_changed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# Global route
# The flow's tracks come with the DEF, and its layers and adjustments stand as
# in global routing of the layout.
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $layout/metal_route.guide -congestion_report_file $reports/metal_route.congestion.rpt -verbose

# Detailed route
set drc_report $reports/metal_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
  -droute_time_limit $route_time_limit -verbose 1

# Antennas
# A net over the rules is routed again with a higher lowest layer, which moves
# its long runs up to where the ratio is met. No diode is added.
proc net_antennas {names} {
  set failing {}
  foreach name $names {
    if {[check_antennas -net $name]} {
      lappend failing $name
    }
  }
  return $failing
}

set antennas [net_antennas $changed]
set layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set raise [lsearch $layers $min_layer]
while {[llength $antennas]} {
  incr raise
  if {[lindex $layers $raise] eq $max_layer} {
    error "route: antenna violations on [join $antennas {, }] with no higher layer to take"
  }
  puts "route: antenna violations on [join $antennas {, }], routed again from [lindex $layers $raise] up"
  foreach name $antennas {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set_routing_layers -signal [lindex $layers $raise]-$max_layer
  global_route -guide_file $layout/metal_route.guide -verbose
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $max_layer \
    -droute_time_limit $route_time_limit -verbose 1
  set antennas [net_antennas $changed]
}
puts "route: 0 antenna violations on the changed nets"

# Wires by net
# Layers and length of each changed net, and the longest single wire among them
set longest {0 - - -}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      error "route: changed net $name has $pins pins and no wire"
    }
    puts [format "route: net %-30s %2d pin, no wire" $name $pins]
    continue
  }
  array unset length
  set vias 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    if {[$iterator isPatch]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set span [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $span : $span}]
    if {$span > [lindex $longest 0]} {
      set longest [list $span $name $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  set total 0
  set parts {}
  foreach layer $layers {
    if {[info exists length($layer)]} {
      lappend parts [format "%s %.2f" $layer [ord::dbu_to_microns $length($layer)]]
      incr total $length($layer)
    }
  }
  puts [format "route: net %-30s %2d pins, %8.2f um, %3d vias: %s" $name $pins [ord::dbu_to_microns $total] $vias [join $parts ", "]]
}
lassign $longest span name layer box
puts [format "route: longest new wire %.2f um on %s of %s, box {%s}" [ord::dbu_to_microns $span] $layer $name $box]
if {[llength [$block getInsts]] != $instance_count} {
  error "route: routing added [expr {[llength [$block getInsts]] - $instance_count}] cells"
}

# Scratch DEF
# Only the changed nets' entries are taken from it, so the held nets go back
# to bare connections: some of their patches are an odd number of database
# units wide, which special wiring can't be written with. It is written before
# the verdict, so that a route that does not close can be looked at.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}
write_def $routed_def

# Verdict
# The router's report of the last round holds one entry for each violation left.
if {![file exists $drc_report]} {
  error "route: the router left no report at $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "route: $violations DRC violations after detailed routing"
if {$violations} {
  error "route: $violations DRC violations are left ($drc_report)"
}
puts "route ($revision): [llength $changed] changed nets routed, $violations DRC violations, 0 antenna violations"
