# Production-stepping ECO on the routed base: core-net slew to 0.9 ns and hold at 60 ps

source flow/settings.tcl
set base_layout $::env(BASE)/layout
set base_parasitics $::env(BASE_PARASITICS)

# Libraries by corner
set_thread_count $threads
foreach corner {slow fast} {
  set libraries($corner) [list [cell_library $corner]]
  foreach master $macro_masters {
    lappend libraries($corner) $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
  foreach library $libraries($corner) {
    read_liberty $library
  }
}

# Routed base on sign-off's parasitics
# The base is timed on the SPEF that sign-off extracted from it (maximum RC at
# slow, minimum at fast), so the worklist is sign-off's own. A net that the ECO
# changes is estimated by repair until it is routed again.
read_db $base_layout/12_final.odb
set block [ord::get_db_block]
array set spef_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner {slow fast} {
  read_spef -name $corner $base_parasitics/$spef_corner($corner).spef
}

# Both modes at both corners
# Each SDC takes REVISION from the environment, which the make rule sets to
# production, and its port budgets follow the built tree.
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
  }
  set constraints constraints/aoa_$mode.sdc
  read_constraints
  set_propagated_clock [all_clocks]
}
# The transition limit is the SDC's own, which REVISION chose
set slew_limit $::max_transition
set_mode func
set_parasitics
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use
set scenes [lmap scene [sta::scenes] {$scene name}]

# Worst setup and hold slack of each scene, to the log; returns the worst setup
proc report_scenes {} {
  global scenes
  set worst_setup ""
  foreach scene $scenes {
    foreach side {max min} {
      set slacks [lmap end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {get_property $end slack}]
      set slack [tcl::mathfunc::min {*}$slacks]
      puts [format "eco: %-10s %s slack %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
      if {$side eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
        set worst_setup $slack
      }
    }
  }
  return $worst_setup
}

report_scenes
global_route -start_incremental

# Base inventory
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set base_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Frozen cells
# Flops, macros and every cell of the clock network stay as they are, so they
# are held dont_touch while the ECO runs and let go before the database is saved.
set frozen_cells [lmap cell [all_registers -cells] {sta::sta_to_db_inst $cell}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_cells $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      lappend frozen_cells $inst
      break
    }
  }
}
set frozen_cells [lsort -unique $frozen_cells]
set held_before [lmap inst $frozen_cells {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
puts "eco: [llength $frozen_cells] flops, macros and clock cells held"

# Slew worklist
# Every net with a pin over the limit less slew_margin at the slow corner is on
# the worklist. The margin covers the difference between the liberty read here
# and sign-off's, and the coupling of neighbours that are routed again. Case
# analysis is lifted in the functional mode meanwhile: the scan nets are
# constant there and in shift, yet sign-off checks their slew.
set slew_margin 10
set slew_target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
set held_ports {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held_ports [get_full_name $port] $value
    unset_case_analysis $port
  }
}

# Nets with a pin over the target at the slow corner, each with its worst slew
proc slow_slews {target} {
  set_max_transition $target [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -scenes func_slow -digits 4 }
  set slews {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> pin slew]} {
      set net [sta::sta_to_db_net [[get_pins $pin] net]]
      if {![dict exists $slews $net] || $slew > [dict get $slews $net]} {
        dict set slews $net $slew
      }
    }
  }
  return $slews
}

# Ports one cell away from a net: its own, those in front of its driver and
# those behind its loads
proc nearby_ports {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal] && ![[$other getNet] isSpecial]} {
        lappend nets [$other getNet]
      }
    }
  }
  set ports {}
  foreach other $nets {
    lappend ports {*}[lmap bterm [$other getBTerms] {$bterm getName}]
  }
  return $ports
}

# Class of a worklist net, for the log and the run record
proc slew_class {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] && [sta::is_clock [sta::db_to_sta_pin [lindex $iterms 0]]]} {
    return clock
  }
  set driver [driver_of $net]
  if {[string match *dbITerm* $driver] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return tie
  }
  set ports [nearby_ports $net]
  if {[lsearch -regexp $ports {^(scan|test)}] >= 0 || [regexp {^(scan|test)} [source_port $net]]} {
    return scan
  }
  foreach iterm $iterms {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      return reset
    }
  }
  foreach iterm $iterms {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return sram
    }
  }
  if {[llength $ports]} {
    return port
  }
  return data
}

set worklist [slow_slews $slew_target]
set classes {}
dict for {net slew} $worklist {
  dict lappend classes [slew_class $net] [list $slew [$net getName]]
}
foreach class {clock tie scan reset sram port data} {
  set nets [lsort -real -decreasing -index 0 [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]]
  set over 0
  foreach entry $nets {
    incr over [expr {[lindex $entry 0] > $slew_limit}]
  }
  puts [format "eco: slew worklist %-5s %3d nets, %3d over %.2f ns, worst %s" $class [llength $nets] $over $slew_limit \
    [expr {[llength $nets] ? "[lindex $nets 0 0] ns on [lindex $nets 0 1]" : "none"}]]
}
if {[dict exists $classes clock]} {
  error "eco: clock nets are over the slew target, and the clock tree is frozen"
}

# Driver sizing
# A net on the worklist first gets a stronger driver of the same function, the
# smallest that brings it under the target without pushing another net over,
# since its wire then stays sign-off's. Cells that repair may not use, delay
# cells among them, are never chosen. The scan_en tree and the port buffers are
# dont_touch so that repair keeps them, but they are plain buffers and may be
# sized; the mark is put back after.
proc dont_use {master} {
  global repair_dont_use
  foreach pattern $repair_dont_use {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set sized 0
set unsized {}
dict for {net slew} $worklist {
  set driver [driver_of $net]
  if {![string match *dbITerm* $driver] || [set inst [$driver getInst]] in $frozen_cells} {
    lappend unsized $net
    continue
  }
  set master [[$inst getMaster] getName]
  set library_cell [lindex [get_lib_cells $master] 0]
  set candidates {}
  foreach cell [sta::find_equiv_cells $library_cell] {
    if {![dont_use [get_name $cell]] && [get_property $cell area] > [get_property $library_cell area]} {
      lappend candidates [list [get_property $cell area] [get_name $cell]]
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell [$inst getName] [lindex $candidate 1]
    set after [slow_slews $slew_target]
    if {![dict exists $after $net] && [llength [lmap other [dict keys $after] {expr {[dict exists $worklist $other] ? [continue] : $other}}]] == 0} {
      set chosen [lindex $candidate 1]
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [$inst getName] $master
    lappend unsized $net
  } else {
    puts "eco: sized [$inst getName] from $master to $chosen"
    incr sized
  }
  $inst setDoNotTouch $held
}
puts "eco: $sized drivers sized, [llength $unsized] nets left to buffering"

# Buffering
# Nets that sizing could not mend, mostly flops and single-size gates behind
# long wires, are buffered. Their new wires are only estimated until they are
# routed, and estimates read about 20% light against sign-off's slow corner, so
# repair keeps the base's margin of 20% on them. Every other net is held
# dont_touch meanwhile, so that repair reaches no net that sign-off passes.
set_max_transition $slew_limit [current_design]
set buffer_margin 20
set masked {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && $net ni $unsized} {
    $net setDoNotTouch 1
    lappend masked $net
  }
}
repair_design -slew_margin $buffer_margin
foreach net $masked {
  $net setDoNotTouch 0
}

# Slew left
# A net between the target and the limit only warns, since sign-off passes it.
set near [dict size [slow_slews $slew_target]]
set left [slow_slews $slew_limit]
set_max_transition $slew_limit [current_design]
puts "eco: $near nets over $slew_target ns after repair, [dict size $left] over $slew_limit ns"
if {[dict size $left]} {
  error "eco: [dict size $left] nets are still over $slew_limit ns, such as [[lindex [dict keys $left] 0] getName]"
}
foreach {port value} $held_ports {
  set_case_analysis $value [get_ports $port]
}

# Hold
# Endpoints short of the hold margin in any scene get a delay cell in front of
# the capturing pin, put at the flop, from where legalization takes it to the
# nearest free site. The capturing flop keeps its place and size, and only its
# pin moves to the new net. An endpoint that is still short in the next round
# has its delay cell swapped for the next larger one. The margin is small
# because the base's wires are sign-off's, and the liberty read here gives
# about 20 ps less hold slack at the fast corner than sign-off's.
set hold_margin 0.02
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_endpoints {margin} {
  global scenes
  set pins {}
  foreach scene $scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $end endpoint]]
    }
  }
  return [lsort -unique $pins]
}

set hold_cells {}
for {set round 0} {$round < [llength $delay_cells]} {incr round} {
  set short [hold_endpoints $hold_margin]
  puts "eco: hold round $round, [llength $short] endpoints under $hold_margin ns"
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    if {![llength [get_pins -quiet $pin]]} {
      error "eco: hold endpoint $pin is a port"
    }
    set load [sta::sta_to_db_pin [get_pins $pin]]
    set driver [[driver_of [$load getNet]] getInst]
    set size [lsearch $delay_cells [[$driver getMaster] getName]]
    if {[$driver getName] ni $hold_cells} {
      set capture [$load getInst]
      set held [$capture isDoNotTouch]
      $capture setDoNotTouch 0
      set location [lmap value [$capture getLocation] {ord::dbu_to_microns $value}]
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] -location $location \
        -buffer_name eco_hold -net_name eco_hold_net]
      $capture setDoNotTouch $held
      lappend hold_cells [get_name $cell]
    } elseif {$size + 1 < [llength $delay_cells]} {
      replace_cell [$driver getName] [lindex $delay_cells [expr {$size + 1}]]
    }
  }
}
if {[llength [hold_endpoints 0]]} {
  error "eco: hold is still short after [llength $delay_cells] rounds"
}
puts "eco: [llength $hold_cells] delay cells added for hold"
if {[report_scenes] < 0} {
  error "eco: setup fails after slew and hold repair"
}

# Legalization
# Fill goes, and every base cell that was neither sized nor added is LOCKED, so
# that only the ECO's own cells move, each at most max_displacement um in x and
# in y from where sizing or repair left it. A sized cell moves only if it grew
# into a neighbour.
set max_displacement 20
foreach inst [$block getInsts] {
  if {![info exists base_cell([$inst getName])]} {
    set eco_start([$inst getName]) [$inst getLocation]
  }
}
remove_fillers

proc legalize {} {
  global block base_cell max_displacement
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_cell($name)]
        && [lindex $base_cell($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells added, sized and moved, and the largest move
proc eco_cells {} {
  global block base_cell eco_start
  set cells [dict create added {} resized {} moved {} largest 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[info exists base_cell($name)]} {
      lassign $base_cell($name) master start_x start_y
      if {$master ne [[$inst getMaster] getName]} {
        dict lappend cells resized $name
      }
      if {$x != $start_x || $y != $start_y} {
        dict lappend cells moved $name
      }
    } elseif {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    } else {
      dict lappend cells added $name
      lassign [expr {[info exists eco_start($name)] ? $eco_start($name) : [list $x $y]}] start_x start_y
    }
    dict set cells largest [expr {max([dict get $cells largest], abs($x - $start_x), abs($y - $start_y))}]
  }
  dict set cells largest [ord::dbu_to_microns [dict get $cells largest]]
  return $cells
}

legalize
set cells [eco_cells]
if {[dict get $cells largest] > $max_displacement} {
  error "eco: a cell moved [dict get $cells largest] um, over the bound of $max_displacement um"
}

# Incremental routing
# Every net on a cell that was added, sized or moved loses its wires and is
# routed again. All other nets keep their wires.
set touched {}
foreach name [concat [dict get $cells added] [dict get $cells resized] [dict get $cells moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Antennas
# A rerouted long net can break the antenna rules again, so diodes go in and the
# router runs again until the check is clean, three rounds at most.
for {set round 0} {[set antennas [check_antennas]] && $round < 3} {incr round} {
  puts "eco: $antennas antenna violations, repair round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  legalize
  detailed_route -output_drc $reports/eco_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
if {$antennas} {
  error "eco: $antennas antenna violations after repair"
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 0
check_net_names
foreach inst $frozen_cells {
  if {$inst ni $held_before} {
    $inst setDoNotTouch 0
  }
}

# Production database, DEF, netlist and hold list
save_stage eco
write_def $layout/eco.def
set file [open $layout/hold_buffers.eco.txt w]
puts $file [join $hold_cells "\n"]
close $file

set cells [eco_cells]
puts [format "eco: %d cells added (%d for hold), %d resized, %d moved, largest move %.2f um (bound %d um)" \
  [llength [dict get $cells added]] [llength $hold_cells] [llength [dict get $cells resized]] \
  [llength [dict get $cells moved]] [dict get $cells largest] $max_displacement]
