# Scan flop swap: every flop becomes its scan twin, with SCE on scan_en

source flow/settings.tcl
open_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}
array set twin $scan_flops

# The scan flops have two more pins than their plain twins, so each flop is
# made anew under its own name and takes over the old one's nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect

# No plain flop may be left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master_name]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master_name]} {
    incr scan
  }
}
puts "scan swap: $swapped flops swapped, $scan scan flops"
if {$plain} {
  error "scan swap: $plain flops have no scan twin"
}

save_stage 5_scan
