# Design repair and detailed placement

source flow/settings.tcl
open_stage 7_stitch
model_sram_lead

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of its own before repair. buffer_ports
# leaves out the ports under case analysis (test_mode and scan_in, and scan_out
# behind its gate), which get theirs from insert_buffer, and the clocks, whose
# tree starts at the port. scan_en already has one, the root of its tree.
foreach name [standard_cell_names] {
  set existing($name) 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name [standard_cell_names] {
  set ported($name) 1
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk reg_clk}} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -location [lmap value [port_location [$bterm getName]] {ord::dbu_to_microns $value}] \
    -buffer_name port_buffer -net_name port_net
}

# Snapshot inputs
# The snapshot link's minimum input delay is 0, so at the fast corner its data
# reaches the input register about when the mean clock does, and every one of
# its ports needs about 40 ps of padding. Hold repair in release 1.1 made 137 of
# these port buffers delay cells in place. Once the spare islands changed the
# placement, it inserted about 300 buffers in front of the register instead
# (runs, Release 1.2). So each snapshot port gets its delay cell here, held
# dont_touch so that recovery does not give it back.
set delayed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^snap_(valid|data|cell|pilot)} [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "snapshot inputs: [$bterm getName] has [llength $loads] loads, not its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster $snapshot_port_buffer]
  $buffer setDoNotTouch 1
  incr delayed
}
puts "snapshot inputs: $delayed port buffers are $snapshot_port_buffer"

# Scan inputs
# Hold repair times the functional mode, where scan_in is held by case analysis,
# so it never sees the first link of a chain. In shift mode that link has the
# port's zero hold budget against a clock that reaches the flop about 1 ns
# late, which left 0.07 ns at the fast corner, so each scan_in also takes a
# delay cell. It stands beside the first flop, because it is too weak for the
# wire from the port, which repair buffers instead.
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set net [[lindex [lmap iterm [$port_buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set flop [$iterm getInst]
        insert_buffer -buffer_cell $scan_in_delay -load_pins [list "[$flop getName]/[[$iterm getMTerm] getName]"] \
          -location [lmap value [$flop getLocation] {ord::dbu_to_microns $value}] \
          -buffer_name scan_in_delay -net_name scan_in_delayed
      }
    }
  }
}

# Repair would take out the buffers of case ports, which it sees as constant.
foreach name [standard_cell_names] {
  if {![info exists ported($name)]} {
    [$block findInst $name] setDoNotTouch 1
  }
}

# Buffers of the north ports join the corridor's fence, which the legalizer
# would otherwise push them out of.
set corridor [lindex [[$block findRegion corridor] getBoundaries] 0]
set corridor_group [$block findGroup corridor]
set port_buffers 0
foreach name [standard_cell_names] {
  if {[info exists existing($name)]} {
    continue
  }
  set inst [$block findInst $name]
  incr port_buffers
  lassign [$inst getLocation] x y
  if {$x >= [$corridor xMin] && $x <= [$corridor xMax] && $y >= [$corridor yMin] - [ord::microns_to_dbu 20]} {
    $corridor_group addInst $inst
  }
}
puts "port buffers: $port_buffers"

# Reset release trees
# Repair strings the release of a reset through chains of small buffers, about
# 16 deep to the farthest of the 1,100 flops of core_clk. Each release is
# therefore built as a tree sized for its fanout, as a clock tree is, and held
# dont_touch. It has no register stage, so scan shift and the reset's timing
# stay as they are.
foreach {flop root} {u_core_reset.released* core_reset_release u_reg_reset.released* reg_reset_release} {
  set location [collapse_reset_cone $flop $root]
  foreach name [list $root ${root}_n] {
    if {[llength [[$block findNet $name] getITerms]] > 1} {
      build_buffer_tree $name [lrange $reset_tree_buffers end end] $reset_tree_fanout $reset_tree_stripe $location
      size_buffer_tree $name $reset_tree_buffers $reset_tree_slew
    }
  }
}

# Slew, load and fanout, also on the nets of ports under case analysis
estimate_parasitics -placement
# Spare flops keep their size: a spare's output drives only the next scan link,
# which repair took for a net to upsize. They stay free of dont_touch otherwise,
# because the tree builder refuses a dont_touch sink.
set spare_flops [lmap inst [$block getInsts] {expr {[string match ${spare_prefix}*_flop [$inst getName]] ? $inst : [continue]}}]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
repair_design -case_ports -slew_margin $slew_margin

# Setup, still with ideal clocks
repair_setup $setup_margin

detailed_placement
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# Spares keep their legal places from here on, since every later legalization
# leaves firm cells where they are.
set spares 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "spares: $spares cells firm"

optimize_mirroring
check_placement -verbose
check_supplies 0

# Reports
estimate_parasitics -placement
set report $reports/detailed_place
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report.endpoints.rpt
with_output_to_variable summary {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}
puts $summary
set summary_file [open $report.summary.rpt w]
puts $summary_file $summary
close $summary_file

save_stage 8_detailed
write_def $layout/8_detailed.def

# Congestion estimate of the placement, for the run record only
global_route -allow_congestion -congestion_report_file $reports/detailed_place.congestion.rpt
# The router writes the report only when some gcell is over capacity.
set congested 0
set overflow 0
if {[file exists $reports/detailed_place.congestion.rpt]} {
  set file [open $reports/detailed_place.congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr congested
      incr overflow $excess
    }
  }
  close $file
}
puts "congestion: $congested gcells over capacity, $overflow tracks of overflow"
