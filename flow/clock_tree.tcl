# Clock trees, the early SRAM branch, and repair of setup and hold

source flow/settings.tcl
open_stage_corners 8_detailed

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use
estimate_parasitics -placement

# SRAM clock pins leave the register tree
set core_clock_net [$block findNet core_clk]
set macro_pins {}
foreach pin [macro_clock_pins] {
  lassign [split $pin /] inst_name
  set iterm [[$block findInst $inst_name] findITerm $sram_clock_pin]
  if {[$iterm getNet] ne $core_clock_net} {
    error "clock tree: $pin is not on core_clk"
  }
  $iterm disconnect
  lappend macro_pins $iterm
}

# Register trees of core_clk and reg_clk
# The trees are built from buffers alone, so that every clock path keeps its
# polarity cell by cell, as the scan shift check traces it.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_inverters

# Early SRAM branches
# A root buffer beside the core_clk port drives a tree of its own for each macro
# type, over that type's clock pins. The tree builder balances those pins among
# themselves but not against the registers, which leaves each branch ahead of them.
set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 10]}]
set root_y [$port_box yMin]
set branch_roots {}
foreach master $macro_masters {
  set branch $sram_branch($master)
  set root [odb::dbInst_create $block [$db findMaster $sram_root_buffer] sram_${branch}_root]
  set net [odb::dbNet_create $block sram_${branch}_clock]
  $net setSigType CLOCK
  [$root findITerm A] connect $core_clock_net
  [$root findITerm X] connect $net
  foreach iterm $macro_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      $iterm connect $net
    }
  }
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  dict set branch_roots $master $root
}
global_connect
estimate_parasitics -placement
# A leaf buffer in channel CS once also drove the bank above row S2, whose
# clock pin faces the center band; the wire round the stacked banks gave that
# pin 0.39 ns of slew at the fast corner, over its 0.38 ns. Clusters of SRAM
# clock pins are therefore held to the banks that face one channel.
foreach master $macro_masters {
  set branch $sram_branch($master)
  clock_tree_synthesis -clk_nets sram_${branch}_clock -sink_clustering_size $cts_cluster_size -no_inverters \
    -sink_clustering_max_diameter $sram_cluster_span
}

# Clock slew of the 1024x64 macros
# A clock pin over the target gets a branch buffer of its own beside it, which
# then takes the smallest size that brings the pin under the target at the
# slow corner.
foreach pin [macro_clock_pins] {
  lassign [split $pin /] inst_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  estimate_parasitics -placement
  set slew [pin_slew $pin slow]
  puts [format "clock tree: %s slew %.3f ns at slow as built" $pin $slew]
  if {$slew <= $sram_clock_slew_target} {
    continue
  }
  lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell [lindex $sram_branch_buffers 0] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_leaf -net_name sram_leaf
  set leaf [[driver_of [[$inst findITerm $sram_clock_pin] getNet]] getInst]
  foreach master $sram_branch_buffers {
    if {[[$leaf getMaster] getName] ne $master} {
      $leaf swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    set slew [pin_slew $pin slow]
    if {$slew <= $sram_clock_slew_target} {
      break
    }
  }
  if {$slew > $sram_clock_slew_target} {
    error [format "clock tree: %s slew %.3f ns at slow with %s beside it" $pin $slew [[$leaf getMaster] getName]]
  }
  puts [format "clock tree: %s slew %.3f ns at slow behind %s" $pin $slew [[$leaf getMaster] getName]]
}

# Size the leads
# Pad buffers go in front of the register tree's root while some type's lead is
# too short, each new one ahead of the pads already there. Then pads go in front
# of each branch's root while its lead is too long.
set register_pins [register_clock_pins core_clk]
proc sram_lead {master corner} {
  global register_pins
  estimate_parasitics -placement
  set pins [lmap pin [macro_clock_pins] {
    expr {[[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName] eq $master ? $pin : [continue]}
  }]
  expr {[mean_arrival $register_pins core_clk $corner] - [mean_arrival $pins core_clk $corner]}
}
proc lead_shortfall {} {
  global macro_masters sram_lead sram_lead_tolerance
  set worst 0.0
  foreach master $macro_masters {
    set worst [expr {max($worst, $sram_lead($master) - $sram_lead_tolerance - [sram_lead $master slow])}]
  }
  return $worst
}
foreach master $macro_masters {
  puts [format "clock tree: %s lead %.3f ns at slow as built" $sram_branch($master) [sram_lead $master slow]]
}
set pads 0
while {[lead_shortfall] > 0 && $pads < 12} {
  set loads {}
  foreach iterm [$core_clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {![regexp {^(sram_.*_root|sram_pad)} $name] && [$iterm isInputSignal]} {
      lappend loads "$name/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell $sram_pad_buffer -load_pins $loads -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name clock_pad -net_name clock_pad
  incr pads
  puts [format "clock tree: register pad %d, shortfall %.3f ns" $pads [lead_shortfall]]
}
foreach master $macro_masters {
  set branch $sram_branch($master)
  set lead [sram_lead $master slow]
  set branch_pads 0
  while {$lead - $sram_lead($master) > $sram_lead_tolerance && $branch_pads < 20} {
    insert_buffer -buffer_cell $sram_pad_buffer -load_pins [list [[dict get $branch_roots $master] getName]/A] \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] -buffer_name sram_pad -net_name sram_pad
    incr branch_pads
    set lead [sram_lead $master slow]
    puts [format "clock tree: %s pad %d, lead %.3f ns at slow" $branch $branch_pads $lead]
  }
  if {abs($lead - $sram_lead($master)) > $sram_lead_tolerance} {
    error [format "clock tree: %s lead %.3f ns after %d pads, target %.2f ns" $branch $lead $branch_pads $sram_lead($master)]
  }
  foreach corner {slow fast} {
    puts [format "clock tree: %s lead %.3f ns at %s, registers at %.3f ns" $branch [sram_lead $master $corner] $corner \
      [mean_arrival $register_pins core_clk $corner]]
  }
}

# The SRAM roots, leaves and pads stay as built
foreach inst [$block getInsts] {
  if {[regexp {^(sram_.*_root|sram_pad|sram_leaf|clock_pad)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Spare flops keep their size from here on, now that the tree has taken them.
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $reports/clock_tree_built
# The tree as built, before repair, for the timing study of a new clock
write_db $layout/9_tree_built.odb

# Setup
# With the tree built, the repair sizes every cell for slack and area together,
# which also gives back the upsizing that paths with slack do not need. Left
# out here, the routed base came out 10,000 um2 larger (runs/area_recovery.rst).
# Hold waits for global routing, whose estimates come nearer sign-off's.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 0

# Reports
estimate_parasitics -placement
report_corners $reports/clock_tree
report_clock_skew
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set load 0.0
  foreach pin [macro_read_pins $inst] {
    set load [expr {max($load, [pin_load $pin slow])}]
  }
  puts [format "clock tree: %s clock slew %.3f ns, largest read load %.1f fF at slow" [$inst getName] \
    [pin_slew [$inst getName]/$sram_clock_pin slow] [expr {$load * 1000}]]
}

save_stage 9_clock_tree
write_def $layout/9_clock_tree.def
