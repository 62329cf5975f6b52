# Layout settings of aoa, by stage

set build $::env(BUILD)
set layout $build/layout
set reports $build/reports
file mkdir $layout $reports

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The flow platform's LEF views, as sign-off reads them: its technology LEF names
# the via rules that the grid uses. The table SRAM has only the kit's view.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# Covariance banks 0 to 3 are 1024x64 macros. Bank 4 is a 512x64 macro, the
# manifold banks' type.
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set manifold_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set eigen_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $bank_master $manifold_master $table_master $eigen_master]
set bank_count 5
set site CoreSite

# Timing views
# Every stage times with the cell Liberty that sign-off reads, the flow
# platform's. The kit's newer release reads about 0.25 ns slower on the worst
# setup path and 26 ps tighter on hold (runs/area_recovery.rst). The kit's SRAM
# views are the same as the platform's, and the table SRAM has only those.
set cell_liberty $platform/lib
proc cell_library {corner} {
  global cell_liberty cell_corner
  return $cell_liberty/sg13g2_stdcell_$cell_corner($corner).lib
}
# The SRAM views name the fast corner by -55 C, the cells by -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner slow

# Run
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
set constraints constraints/aoa_func.sdc

# Floorplan
# The core is 5787 sites by 451 rows (2777.76 x 1704.78 um), sized so that the
# routed design with the ECO's cells sits under 56% (runs, Release 1.6): 450
# rows left it at 56.02%. Its inset
# of about 15 um is a whole number of Metal2 and Metal1 pitches, so that the
# routing tracks drawn from the die's corner also line up with the cell pins.
set core_sites 5787
set core_rows 451
set core_inset_x 15.36
set core_inset_y 15.12
set track_x_pitch 0.48
set track_y_pitch 0.42

# Utilization
# A placed design is judged below the target by what it still gains: 0.5 point
# to routing (the clock tree, hold buffers and repair after the tree, measured
# from the placed to the routed layout of the area recovery) and 0.5 point for
# the ECO's 1,500 cells. A routed one is judged against the target.
set utilization_target 56.0
set utilization_tolerance 1.0
set utilization_growth 0.5
set utilization_eco 0.5
# The production ECO may add 1,500 cells, counted at the largest delay cell.
set eco_allowance_cells 1500
set eco_allowance_cell sg13g2_dlygate4sd3_1

# Macros
# Rows S1 and S2 hold the covariance banks in three columns, row N1 the manifold
# banks beside the corridor. Distances are from the core's lower left corner.
# The product and return buses cross the south band in the west margin and the
# two gaps between the bank columns, which take most of the outline's width
# beyond the banks. Channel CS takes the pins and the bank-local logic of all
# five banks. The third column of row S2 holds no bank: above the eigenvector
# store at its foot, it is left to standard cells and to the buses of the east
# margin, which is too narrow for them alone. Channel CS is sized for the global
# routes where the buses leave gap 1, in the gcells of the TopMetal1 straps,
# whose via stacks take horizontal tracks: at 150 um they overflowed there by
# 26 tracks (runs, Release 1.6).
set west_margin 130.0
set bank_gap 120.0
set channel_cs 172.0
set corridor 450.0
# The table's pins face down into its channel, where the sequencer's logic, its
# clock and reset branches and the buses to gap 1 meet. At 100 um the global
# route left a track over in single gcells at the table's pin edge.
set table_channel 110.0
set macro_halo 6.0

# Blockages and fences
# Soft blockages keep the global placer out of the bus channels beside the south
# band. The corridor is fenced for the north port logic alone.
set corridor_units {^(u_regport|u_rpt_out|u_reg_reset)\.}

# Pins
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2 Metal4}
set pin_spacing_tracks 3

# Power grid
set rail_width 0.44
# Metal5 straps run along the rails, so each one is centered between two rails:
# a rail under a strap would find no room for its via stack to TopMetal1. The
# pitch is a whole number of rows (3.78 um) and so is the distance from the VSS
# strap to its VDD partner.
set strap_m5_width 2.0
set strap_m5_pitch 60.48
set strap_m5_offset [expr {8 * 3.78 + 3.78 / 2}]
set strap_m5_spacing [expr {7 * 3.78 - $strap_m5_width}]
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set macro_m5_width 1.6
set macro_m5_pitch 20.0
set macro_m5_offset 6.0

# Chip supply
# The chip joins the block from its own TopMetal2 straps, which run east to
# west over the block at 150 um for each supply, VDD and VSS 75 um apart, with
# a via to every TopMetal1 strap of the same net that they cross. Offsets are
# from the die's south edge. Sign-off feeds the IR drop analysis at those
# crossings (flow/supply_sources.tcl).
set chip_tm2_pitch 150.0
array set chip_tm2_offset {VDD 75.0 VSS 150.0}

# Placement
# The derivative's sustained power is over its goal, and a third of what is not
# in the macros is switching on the wires. A denser placement shortens them:
# 0.70 against 0.62 gave 0.38 mW less on the trial layout with no overflow and
# more setup slack (runs, Release 1.6, Power).
set place_density 0.70
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
set tie_stripe 20.0
set tie_span 80.0
set min_layer Metal2
set max_layer Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set setup_margin 0.0

# Cells that repair may not add: clock gates, bus holders, three-state drivers,
# and the delay cells, which belong to hold repair after the clock tree.
set repair_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# Spare cells
# An island holds one cell of each type and two tie cells for the ten
# inputs. Islands cover every standard cell within spare_radius (Manhattan) in
# its band, which leaves 60 um for the island's shift and legalization under the
# plan's rule of 300 um, and for the repair and tree buffers that later stages
# put where no cell stood (40 and 50 um left up to 13 cells beyond the rule on
# the 153.6 MHz layout), and the control logic counts twice in the cover. No island stands within
# spare_edge_clearance of a core edge with ports, where their buffers are. An island
# at the west edge took the sites beside the snapshot port buffers, so hold
# repair could no longer turn them into delay cells in place and inserted 650
# more hold buffers instead (runs, Release 1.2). spare_area_limit is the
# share of the headroom under 56% that the spares may take (plan, Spare cells):
# about 7,000 um2 until release 1.4, and since release 1.5 the plan's 8,200 um2
# of LEF headroom, which the cover at 240 um needs (73 islands, 7,947 um2, with
# the center band's empty places).
set spare_prefix spare_
set spare_cells {
  flop sg13g2_sdfrbpq_1 andor sg13g2_a22oi_1 nand sg13g2_nand2_1
  nor sg13g2_nor2_1 inverter sg13g2_inv_1
}
set spare_tie sg13g2_tielo
set spare_ties 2
set spare_bin 20.0
set spare_radius 240.0
set spare_edge_clearance 50.0
set spare_rule 300.0
set spare_control_units {^(u_reg_core\.|u_accumulator\.u_sched\.|u_jacobi\.[^.]+$|u_music\.[^.]+$)}
set spare_control_weight 2
set spare_area_limit 8200.0
set spare_band_clock {corridor reg_clk}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger.
# The SRAM clock pins hang on a branch of their own from the core_clk port. Pad
# buffers at the root of one branch or the other then bring the macros'
# clock sram_lead ahead of the mean register arrival at the slow corner.
set cts_cluster_size 8
set cts_max_skew 0.3
set sram_clock_pin A_CLK
set sram_cluster_span 300.0
set sram_root_buffer sg13g2_buf_16
set sram_pad_buffer sg13g2_buf_2
# Each macro type has a branch of its own and a lead of its own at the slow
# corner (plan, SRAM timing and the early clock branch). The 1024x64 read leaves
# 7.16 to 7.58 ns after the macro's clock, 7.96 ns with OCV, against the 7.89 ns
# that the 8.138 ns period less its uncertainty leaves, so its lead carries the
# read: 1.3 ns leaves about 1.0 ns for the wire, the capture register's setup and
# OCV on the clock. The 512x64 read leaves by 6.56 ns, so at 8.138 ns it needs no
# lead, and the 512x64, the table and the eigenvector store take what their
# input hold needs, 0.41 ns at the fast corner, where 0.9 ns at slow gave 0.40 ns,
# which leaves their inputs the most room. The store's lead lost 0.06 ns at the
# fast corner between the tree and the routed layout (1.0 ns gave 0.402 ns), so it
# takes 1.1 ns.
array set sram_branch [list $bank_master bank1k $manifold_master bank512 $table_master table $eigen_master eigen]
array set sram_lead [list $bank_master 1.3 $manifold_master 1.0 $table_master 1.0 $eigen_master 1.1]
set sram_lead_tolerance 0.1

# The 1024x64 macro is accessed in consecutive cycles, which its Liberty has no
# arc for, so its data must leave before the next clock edge with OCV and the
# uncertainty. The Liberty keeps it under 7.51 ns only while the clock pin's
# slew stays within 0.35 ns and each A_DOUT net's load within 34 fF. The branch
# drivers are sized for the slew, and the capture registers stand beside their
# pins from global placement on. The tree aims below the slew limit, for the
# wire that routing adds.
set sram_clock_slew_limit 0.35
set sram_read_load_limit 0.034
set sram_clock_slew_target 0.25
set sram_branch_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Repair after the tree
# Hold is repaired once, on the global routes. Near the margin, their estimates
# read the fast corner's hold up to 35 ps better than sign-off (99% of
# endpoints within 32 ps, runs/area_recovery.rst), so a margin of 40 ps keeps
# the base above its 40 ps of uncertainty. The production stepping's 20 ps
# more then leaves to the ECO only the endpoints that the estimates read more
# than 20 ps too well.
set hold_margin 0.04
# Recovery gives back setup slack down to this margin on the global routes.
# Those estimates read some endpoints up to 0.72 ns better than sign-off, on
# paths with 2 to 3 ns of slack (runs/area_recovery.rst).
set recovery_margin 0.8

# Slew margin
# Repair works on estimated or nominal parasitics, while sign-off extracts the
# slow corner with about 12% more capacitance. Every repair_design keeps this
# share of the 1.2 ns limit in hand (about 0.96 ns).
set slew_margin 20

# Port buffers
set port_buffer sg13g2_buf_4
set snapshot_port_buffer sg13g2_dlygate4sd2_1
set snapshot_port_slow_buffer sg13g2_dlygate4sd3_1
# A snapshot port whose estimated fast-corner hold slack on the global routes is
# under this figure takes the slower delay cell. It is release 1.1's 0.076 ns
# at sign-off plus about 30 ps, since on release 1.2 the global routes read
# these ports 25 ps better than sign-off (0.081 against 0.056 ns at
# snap_data[24]).
set snapshot_hold_target 0.105
set scan_in_delay sg13g2_dlygate4sd3_1

# Routing
# Metal2 is left to cell access and short hops, so global routing takes most
# of its capacity away, and less of the upper layers'.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_time_limit 3600

# Fill
# Decap cells are left out, because they break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_gate sg13g2_and2_1
set scan_tree_fanout 8
# The scan_en tree is built with the largest buffer and each buffer is then
# sized down to the smallest that keeps the slew at its loads under the
# target, on placement estimates at the slow corner. The target keeps a third
# of the production stepping's 0.9 ns limit in hand for the routed wires, so
# that the ECO never has to touch the tree. The tree is dont_touch, so repair
# never sizes it.
set scan_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_tree_slew 0.6
set core_chains 7

# Reset release
# Each synchronizer's release drives its flops through a buffer tree of the
# scan_en tree's kind and slew target (flow/detailed_place.tcl).
set reset_tree_buffers $scan_tree_buffers
set reset_tree_fanout 8
set reset_tree_slew 0.6
set reset_tree_stripe 40.0
set scan_stripe 40.0

# Stage loading

proc read_views {} {
  global tech_lef cell_lef kit platform macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
      read_lef $platform/lef/$master.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
  }
}

proc read_timing {} {
  global kit macro_masters cell_corner macro_corner corner
  read_liberty [cell_library $corner]
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
}

# Every object that the constraints name must exist, so each pattern given to a
# getter must match while the SDC is read. A getter with -quiet may come back empty.
proc read_constraints {} {
  global constraints
  set getters {get_ports get_pins get_cells get_nets get_clocks}
  foreach getter $getters {
    rename $getter ::strict_$getter
    proc $getter {args} [string map [list GETTER $getter] {
      set options {}
      set patterns {}
      set quiet 0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {$word eq "-quiet"} {
          set quiet 1
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {!$quiet && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::strict_GETTER -quiet {*}$options $pattern]]} {
            error "constraints: GETTER $pattern matches nothing"
          }
        }
      }
      return [::strict_GETTER {*}$args]
    }]
  }
  set failed [catch {read_sdc $constraints} message]
  foreach getter $getters {
    rename $getter {}
    rename ::strict_$getter $getter
  }
  if {$failed} {
    error $message
  }
}

proc set_parasitics {} {
  global platform min_layer max_layer layer_adjustments
  set ::env(MIN_ROUTING_LAYER) $min_layer
  set ::env(MAX_ROUTING_LAYER) $max_layer

  # The platform's wire values put every via at a tenth of the technology LEF's
  # resistance (2 ohm against 20), and the database keeps that for extraction.
  # Sign-off takes the LEF's values, which slow a long net with many vias by
  # more than the slew margin covers, so those are put back.
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts $layer [$layer getResistance]
    }
  }
  source $platform/setRC.tcl
  foreach {layer ohms} $cuts {
    if {[$layer getResistance] != $ohms} {
      set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    }
  }
  # Estimates then follow the extraction rules instead of the flat wire values,
  # which read long nets about 10% light against the routed extraction.
  set_extraction_rules_file $platform/rcx_patterns.rules
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The router's own settings stand with the tools, which name their file.
proc apply_stage_options {} {
  if {[info exists ::env(ROUTER_OPTIONS)]} {
    source $::env(ROUTER_OPTIONS)
    apply_router_options
  }
}

proc open_stage {name} {
  global layout threads
  set_thread_count $threads
  read_db $layout/$name.odb
  apply_stage_options
  read_timing
  read_constraints
  set_parasitics
}

# From the clock tree on, setup and hold are repaired at the slow and fast
# corners together.
proc open_stage_corners {name} {
  global layout threads kit macro_masters cell_corner macro_corner
  set_thread_count $threads
  read_db $layout/$name.odb
  apply_stage_options
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [cell_library $corner]
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
    }
  }
  read_constraints
  set_parasitics
}

# Setup repair only where setup fails the margin. Asked with every path met,
# the repair still resizes thousands of cells and rebuilds logic cones, which
# on the placement's ideal clocks and the global routes cost cell area that
# sign-off did not need.
proc repair_setup {margin} {
  set slack [worst_slack -max]
  if {$slack >= $margin} {
    puts "setup repair: worst slack $slack ns meets the margin of $margin ns, nothing to repair"
    return
  }
  repair_timing -setup -setup_margin $margin
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {pins clock corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock arrival: no pin of $clock is reached at $corner"
  }
  return [expr {$sum / $count}]
}

# Register clock pins of a clock, without the macros and the clock gates
proc register_clock_pins {clock} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $macro_masters || [string match *lgcp* $master]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Slew at a pin, the larger of rise and fall, at one corner, in ns
proc pin_slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  expr {max([$vertex slew_scenes_string rise $scenes max 0 4], [$vertex slew_scenes_string fall $scenes max 0 4])}
}

# Load of the net on a pin, wire and pins, at one corner, in pF
proc pin_load {pin corner} {
  set net [lindex [get_nets -of_objects [get_pins $pin]] 0]
  expr {[$net capacitance [sta::find_scene $corner] max] * 1e12}
}

# Data outputs of a macro that hold a net
proc macro_read_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  global sram_clock_pin
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/$sram_clock_pin"
    }
  }
  return $pins
}

# Before the tree is built, clocks are ideal and every macro would read in the
# same instant as its capture register, which leaves the 1024x64 reads short at
# 8.138 ns, so the timing-driven placer and the first repair would work on reads
# that the tree's early branches mend. Each macro clock pin takes its type's lead as an ideal
# latency instead, in those stages only.
proc model_sram_lead {} {
  global sram_lead
  foreach pin [macro_clock_pins] {
    set master [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName]
    set_clock_latency [expr {-$sram_lead($master)}] [get_pins $pin]
  }
}

proc standard_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Stage summary at each corner, to the log and to a report file
proc report_corners {report} {
  set file [open $report.summary.rpt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
      puts "$corner $side\n$text"
      puts $file "$corner $side\n$text"
    }
  }
  with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
    report_design_area
  }
  puts $text
  puts $file $text
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $report.hold.rpt
}

# No endpoint without a check, no clock missing, no loop, no port without a delay
proc check_timing_setup {} {
  with_output_to_variable findings { check_setup -verbose }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "constraints: check_setup is not clean"
  }
}

# Every supply pin of every instance is on its net, and every supply net is whole
proc check_supplies {floorplanning} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The port behind a net, through clock gates, buffers and inverters. Answers are
# kept by net, since a clock or scan_en net is asked once for each of its loads.
proc source_port {net} {
  global source_ports
  set name [$net getName]
  if {![info exists source_ports($name)]} {
    set source_ports($name) [trace_source_port $net]
  }
  return $source_ports($name)
}

proc trace_source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set net ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Instances in the order of a serpentine over horizontal stripes, so that
# neighbours in the list are neighbours on the die. The direction turns with
# every stripe that holds an instance, not with the stripe's number: stripes
# left empty by the macros would else send the order back across the die.
proc serpentine {insts stripe} {
  set bands {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend bands [expr {int($y / $stripe)}] [list $x $inst]
  }
  set ordered {}
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend ordered {*}[lmap entry $row {lindex $entry 1}]
    set turn [expr {!$turn}]
  }
  return $ordered
}

# A balanced buffer tree on a net that timing does not see (scan_en is held by
# case analysis), since repair would only chain buffers along it. The loads are
# ordered along a serpentine and cut into groups of at most fanout, each driven
# by a buffer at its centre, level by level, up to one buffer, which a buffer
# beside the port drives. The stripes start stripe um tall and grow with each
# level, and each level takes its buffer from the list of buffers, the last one
# from there up.
# The tree is marked dont_touch, or timing repair takes its buffers out again.
proc build_buffer_tree {root_name buffers fanout stripe {root_location {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [$block findNet $root_name]

  # Loads, through any buffers and inverters that are there already, which go.
  # Every load must see the root's own polarity.
  set sinks {}
  set nets [list $root 0]
  set old {}
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend old $inst
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend old $inst
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "buffer tree: [$inst getName] takes $root_name inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set output [$output getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }

  # Buffers are named ROOT_tree_LEVEL_GROUP and the nets that they drive
  # ROOT_branch_LEVEL_GROUP, so that no net shares a name with an instance.
  set level 0
  set made {}
  set last_level 0
  while {!$last_level} {
    set last_level [expr {[llength $sinks] <= $fanout}]
    set buffer [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    set pin_of {}
    foreach iterm $sinks {
      dict set pin_of [$iterm getInst] $iterm
    }
    set band_height [ord::microns_to_dbu [expr {$stripe * pow(2.8, $level)}]]
    set ordered [lmap inst [serpentine [dict keys $pin_of] $band_height] {dict get $pin_of $inst}]
    set next {}
    set group 0
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set inst [odb::dbInst_create $block $buffer "${root_name}_tree_${level}_$group"]
      set net [odb::dbNet_create $block "${root_name}_branch_${level}_$group"]
      [$inst findITerm X] connect $net
      set x 0
      set y 0
      foreach iterm $members {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
      }
      $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $inst setPlacementStatus PLACED
      lappend made $inst $net
      lappend next [$inst findITerm A]
      incr group
    }
    set sinks $next
    incr level
  }

  # The buffer beside the port (or the root's driver) drives the top of the
  # tree alone, so the long wire from the port carries one load.
  set buffer [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
  set inst [odb::dbInst_create $block $buffer "${root_name}_tree_${level}_0"]
  set net [odb::dbNet_create $block "${root_name}_branch_${level}_0"]
  [$inst findITerm X] connect $net
  [lindex $sinks 0] connect $net
  if {[llength $root_location]} {
    lassign $root_location x y
  } else {
    lassign [port_location $root_name] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend made $inst $net
  set sinks [list [$inst findITerm A]]
  incr level

  foreach iterm $sinks {
    $iterm connect $root
  }
  global_connect
  foreach object [concat $made [list $root]] {
    $object setDoNotTouch 1
  }
  set masters [lmap index [lsearch -all [lrepeat $level x] x] {lindex $buffers [expr {min($index, [llength $buffers] - 1)}]}]
  puts "buffer tree: $root_name in $level levels ([join $masters {, }]), the last beside the port"
}

# The release of a reset synchronizer: its output is released OR test_mode, and
# synthesis spreads that function over several gates in both polarities, with
# buffers that repair then chains. Every gate of the cone goes, and two new
# gates drive all its loads: ROOT (released or test_mode) and ROOT_n (its
# complement), each with a net of the same name. A cell whose function is not
# known here stops the flow rather than being guessed.
proc collapse_reset_cone {flop_pattern root_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops [lmap inst [$block getInsts] {expr {[string match $flop_pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $flops] != 1} {
    error "reset cone: $flop_pattern matches [llength $flops] instances"
  }
  set flop [lindex $flops 0]
  set released [[$flop findITerm Q] getNet]
  set test_mode [[$block findBTerm test_mode] getNet]

  # Truth tables over (released, test_mode) = 00, 10, 01, 11, as four bits.
  # test_mode reaches the cone through its port buffer and the buffers of its
  # fanout, which keep its table.
  array set table [list [$released getName] {0 1 0 1}]
  set mode_nets [list $test_mode]
  while {[llength $mode_nets]} {
    set mode_nets [lassign $mode_nets net]
    set table([$net getName]) {0 0 1 1}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend mode_nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set functions {
    buf {A} inv {!A} or2 {A|B} nor2 {!(A|B)} and2 {A&B} nand2 {!(A&B)}
  }
  set positive {0 1 1 1}
  set negative {1 0 0 0}
  set cone {}
  set loads {}
  set mode_used ""
  set nets [list $released]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $cone} {
        continue
      }
      set kind [regsub {^sg13g2_([a-z]+[0-9]?)_[0-9]+$} [[$inst getMaster] getName] {\1}]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set known 1
      foreach pin $inputs {
        if {[$pin getNet] eq "NULL" || ![info exists table([[$pin getNet] getName])]} {
          set known 0
        }
      }
      if {!$known || ![dict exists $functions $kind]} {
        # A load of a cone net, unless a later input of it joins the cone. A load
        # of the synchronizer's own output (the next scan link) stays on it.
        if {[$net getName] ne [$released getName]} {
          dict lappend loads [$net getName] $iterm
        }
        continue
      }
      set expression [dict get $functions $kind]
      set output_bits {}
      foreach index {0 1 2 3} {
        set bound $expression
        foreach pin $inputs name {A B} {
          if {$pin ne ""} {
            set bound [string map [list $name [lindex $table([[$pin getNet] getName]) $index]] $bound]
          }
        }
        lappend output_bits [expr "($bound) ? 1 : 0"]
      }
      if {$output_bits ne $positive && $output_bits ne $negative} {
        error "reset cone: [$inst getName] gives $output_bits, neither the release nor its complement"
      }
      lappend cone $inst
      foreach pin $inputs {
        if {[lindex $table([[$pin getNet] getName]) 2] == 1 && [lindex $table([[$pin getNet] getName]) 1] == 0 && $mode_used eq ""} {
          set mode_used [$pin getNet]
        }
      }
      set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      set table([$output getName]) $output_bits
      lappend nets $output
    }
  }

  # Loads by polarity; a load already counted through a gate that joined the cone later is dropped
  set sinks [dict create positive {} negative {}]
  dict for {net_name pins} $loads {
    set side [expr {$table($net_name) eq $positive ? "positive" : "negative"}]
    foreach iterm $pins {
      if {[$iterm getInst] ni $cone} {
        dict lappend sinks $side $iterm
      }
    }
  }
  foreach inst $cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $released && !([info exists table([$net getName])] && $table([$net getName]) eq {0 0 1 1}) && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  lassign [$flop getLocation] x y
  foreach inst $cone {
    odb::dbInst_destroy $inst
  }

  # Two new roots beside the synchronizer. They read test_mode where the old
  # cone read it, behind its port buffer, not on the long wire from the port.
  if {$mode_used ne ""} {
    set test_mode $mode_used
  }
  foreach {side master name} [list positive sg13g2_or2_2 $root_name negative sg13g2_nor2_2 ${root_name}_n] {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_gate]
    set net [odb::dbNet_create $block $name]
    [$gate findITerm A] connect $released
    [$gate findITerm B] connect $test_mode
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach iterm [dict get $sinks $side] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_connect
  puts "reset cone: [$flop getName] drives [llength [dict get $sinks positive]] loads of the release and [llength [dict get $sinks negative]] of its complement, [llength $cone] gates removed"
  list $x $y
}

# Each buffer of a tree built above gets the smallest of the buffers whose slew
# at its loads stays under the target, from the leaves up, because a buffer's
# size is its driver's load. The root port is held by case analysis in every
# mode, which would leave the tree without slews, so the case is lifted while
# the tree is sized. The buffer at the port keeps the largest size.
proc size_buffer_tree {root_name buffers target {estimate placement}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [get_ports -quiet $root_name]
  if {[llength $port]} {
    unset_case_analysis $port
  }
  estimate_parasitics -$estimate

  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^${root_name}_tree_(\\d+)_" [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  set top [lindex [lsort -integer [dict keys $levels]] end]
  set sizes {}
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      $inst setDoNotTouch 0
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set choices [expr {$level == $top ? [lrange $buffers end end] : $buffers}]
      foreach master $choices {
        if {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [$db findMaster $master]
        }
        set slew 0.0
        foreach pin $loads {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew <= $target} {
          break
        }
      }
      # On the global routes a gate that the tree builder moved far from its
      # leaf can leave even the largest buffer over the target. That leaf's net
      # is then given to the repair that follows, which may buffer it; at
      # placement the tree must meet the target by itself.
      if {$slew > $target && $estimate eq "global_routing"} {
        puts [format "buffer tree: %s reaches %.3f ns with the largest buffer, its net is left to repair" [$inst getName] $slew]
        [[$inst findITerm X] getNet] setDoNotTouch 0
        dict incr sizes "$level [[$inst getMaster] getName]"
        continue
      } elseif {$slew > $target} {
        error "buffer tree: [$inst getName] reaches $slew ns of slew with the largest buffer"
      }
      $inst setDoNotTouch 1
      dict incr sizes "$level [[$inst getMaster] getName]"
    }
  }
  # Back to the functional constraints' value
  if {[llength $port]} {
    set_case_analysis 0 $port
  }
  dict for {key count} $sizes {
    puts "buffer tree: $root_name level [lindex $key 0]: $count x [lindex $key 1]"
  }
}

# A place in the core next to a port's pin, in database units
proc port_location {port_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {max([$core xMin], min($x, [$core xMax] - [ord::microns_to_dbu 10]))}] \
       [expr {max([$core yMin], min($y, [$core yMax] - [ord::microns_to_dbu 10]))}]
}

# The macros by role: bank0 to bank4 by the index after "bank" in their path,
# manifold_a and manifold_b by their letter, then table and eigen by master.
# Banks 0 to 3 must be 1024x64 macros and bank 4 a 512x64. Blocks that fit no
# role, a bank of the other type among them, are listed under unknown.
proc macro_roles {} {
  global bank_master manifold_master table_master eigen_master bank_count
  set roles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_accumulator\..*bank[^0-9]*([0-9]+)} $name -> index] && $index < $bank_count
        && $master eq [expr {$index == $bank_count - 1 ? $manifold_master : $bank_master}]} {
      dict lappend roles bank$index $inst
    } elseif {$master eq $manifold_master && [regexp -nocase {^u_music\..*manifold[^.]*?_?([ab01])(\.|\]|$)} $name -> letter]} {
      dict lappend roles manifold_[string map {0 a 1 b A a B b} $letter] $inst
    } elseif {$master eq $table_master} {
      dict lappend roles table $inst
    } elseif {$master eq $eigen_master} {
      dict lappend roles eigen $inst
    } else {
      dict lappend roles unknown $inst
    }
  }
  return $roles
}

# Every macro lies in the core, on the manufacturing grid, apart from the others
proc macro_placement_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# A net named like an instance is refused by Verilog readers once the netlist is
# written, so the final stage stops on one.
proc check_net_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "net names: [llength $clashes] nets are named like an instance, such as [lrange $clashes 0 2]"
  }
  puts "net names: no net is named like an instance"
}

# Each stage leaves its database and a netlist, which the area ledger reads.
proc save_stage {name} {
  global layout
  write_db $layout/$name.odb
  write_verilog $layout/$name.v
}
