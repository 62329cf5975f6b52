# Metal-only change: the table's pin moves applied to a routed DEF

source flow/settings.tcl
set start_def $::env(START_DEF)
set table $::env(TABLE)
set out $::env(OUT)
set revision $::env(REVISION)
set patched_def $::env(PATCHED_DEF)
file mkdir $out

set_thread_count $threads
read_views
read_def $start_def
set block [ord::get_db_block]

# Table
set rows {}
set file [open $table]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  set fields [split [string trim $line] "\t"]
  if {[llength $fields] != 4} {
    error "patch: $table line $line_number: four tab-separated fields expected, found '$line'"
  }
  lappend rows [list $line_number {*}$fields]
}
close $file
if {![llength $rows]} {
  error "patch: $table holds no row"
}

proc pin_set {net} {
  lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# Pins of every net that a row names, as they stand in the start layout
foreach row $rows {
  lassign $row line_number instance pin start_net new_net
  foreach name [list $start_net $new_net] {
    if {$name ne "-" && ![info exists before($name)]} {
      set net [$block findNet $name]
      set before($name) [expr {$net eq "NULL" ? "" : [pin_set $net]}]
    }
  }
}

# Pin moves
# Each row must find its instance, its pin and the net that the pin holds in
# the start layout, or the stage stops there. A pin may be moved once.
set moved {}
set created {}
foreach row $rows {
  lassign $row line_number instance pin start_net new_net
  set where "$table line $line_number ($instance $pin $start_net $new_net)"
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: $where: no instance $instance"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "patch: $where: $instance is not placed"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $where: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "patch: $where: $pin is a supply pin"
  }
  if {"$instance/$pin" in $moved} {
    error "patch: $where: $instance/$pin is moved twice"
  }
  set net [$iterm getNet]
  set holds [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$holds ne $start_net} {
    error "patch: $where: $instance/$pin holds $holds, not $start_net"
  }
  if {$new_net eq "-" || $new_net eq $start_net} {
    error "patch: $where: the new net must be another net"
  }
  set target [$block findNet $new_net]
  if {$target eq "NULL"} {
    if {[$block findInst $new_net] ne "NULL"} {
      error "patch: $where: the new net $new_net would be named like an instance"
    }
    set target [odb::dbNet_create $block $new_net]
    $target setSigType SIGNAL
    lappend created $new_net
    puts "patch: net $new_net created"
  } elseif {[$target isSpecial] || [$target getSigType] in {POWER GROUND}} {
    error "patch: $where: $new_net is a supply or special net"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  lappend moved "$instance/$pin"
  puts "patch: $instance/$pin moved from $start_net to $new_net"
}

# Changed nets
# A net is changed when its set of pins is not what it was, which takes in the
# nets that the table creates and the tie nets that lose spare inputs.
set changed {}
foreach name [lsort [array names before]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: net $name is gone"
  }
  set after [pin_set $net]
  if {$after ne $before($name)} {
    lappend changed $name
    set lost [lmap pin $before($name) {expr {$pin in $after ? [continue] : $pin}}]
    set gained [lmap pin $after {expr {$pin in $before($name) ? [continue] : $pin}}]
    puts [format "patch: changed net %s: %d pins, lost {%s}, gained {%s}" $name [llength $after] [join $lost " "] [join $gained " "]]
  }
}

# Drivers
# Every changed net with loads has exactly one driver, an output pin or an
# input port. A tie net may be left with its tie cell alone.
foreach name $changed {
  set net [$block findNet $name]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $drivers] - [llength $ports]}]
  if {[llength $drivers] + [llength $ports] > 1} {
    error "patch: changed net $name has [expr {[llength $drivers] + [llength $ports]}] drivers"
  }
  if {$loads && [llength $drivers] + [llength $ports] == 0} {
    error "patch: changed net $name has $loads loads and no driver"
  }
}

set file [open $out/changed_nets.txt w]
puts $file [join $changed "\n"]
close $file
puts "patch ($revision): [llength $moved] pins moved, [llength $created] nets created, [llength $changed] nets changed"

# Old wiring of the changed nets
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    puts [format "patch: old wiring of %s removed, %.2f um" $name [ord::dbu_to_microns [$wire getLength]]]
    odb::dbWire_destroy $wire
  }
}
check_net_names
write_def $patched_def
