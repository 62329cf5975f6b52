# Scan stitching by location: seven core_clk chains and one reg_clk chain

source flow/settings.tcl
open_stage 6_global

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
# Placement kept scan_en whole, and its tree below marks it again.
$scan_enable setDoNotTouch 0

# Scan flops by clock domain
# A flop whose data comes straight from a flop of the other domain, or from a
# tie cell, is the first stage of a synchronizer: no chain may end on one.
set domains(core_clk) {}
set domains(reg_clk) {}
array set domain_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk reg_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  set domain_of($inst) $port
  lappend domains($port) $inst
}
array set first_stage {}
foreach port {core_clk reg_clk} {
  foreach inst $domains($port) {
    set data [[$inst findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "NULL" : [driver_of $data]}]
    set first_stage($inst) 0
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      set source [$driver getInst]
      if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        set first_stage($inst) 1
      } elseif {[info exists domain_of($source)] && $domain_of($source) ne $port} {
        set first_stage($inst) 1
      }
    }
  }
}

# Order along a serpentine of horizontal stripes, then cut into equal chains
proc split_chains {ordered count} {
  set chains {}
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
  return $chains
}

set stripe [ord::microns_to_dbu $scan_stripe]
set chains [split_chains [serpentine $domains(core_clk) $stripe] $core_chains]
lappend chains [serpentine $domains(reg_clk) $stripe]

# Stitch
set gate_master [$db findMaster $scan_gate]
set index -1
set unloaded {}
foreach chain $chains {
  incr index
  if {![llength $chain]} {
    error "scan stitch: chain $index is empty"
  }
  set tail [llength $chain]
  while {$tail > 0 && $first_stage([lindex $chain [expr {$tail - 1}]])} {
    incr tail -1
  }
  if {$tail == 0} {
    error "scan stitch: chain $index holds only synchronizer stages"
  }
  set chain [concat [lrange $chain 0 [expr {$tail - 2}]] [lrange $chain $tail end] [list [lindex $chain [expr {$tail - 1}]]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # scan_out = scan_en AND the last flop, so the output stays low in normal operation
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend unloaded [[$iterm getInst] getName]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $out_net
  set last [lindex $chain end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  puts [format "scan stitch: chain %d, %d flops, %s, ends on %s" $index [llength $chain] \
    [expr {$index < $core_chains ? "core_clk" : "reg_clk"}] [$last getName]]
}
global_connect

# The old drivers of scan_out, and what fed only them
while {[llength $unloaded]} {
  set inst [$block findInst [lindex $unloaded 0]]
  set unloaded [lrange $unloaded 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
      lappend unloaded [[$driver getInst] getName]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Buffer tree of scan_en
build_buffer_tree scan_en $scan_tree_buffers $scan_tree_fanout $scan_stripe

check_supplies 1
check_timing_setup

save_stage 7_stitch
write_def $layout/7_stitch.def
