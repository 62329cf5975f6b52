# Worst setup slack of each macro's inputs and of its read, at the slow corner in
# the functional mode, on the final layout's extracted parasitics

source flow/settings.tcl
set out $::env(OUT)
set_thread_count $threads
read_db $layout/12_final.odb
read_timing
read_spef $::env(SPEF_DIR)/slow.spef
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(MACRO_SDC)] ? $::env(MACRO_SDC) : "constraints/aoa_func.sdc"}]
read_constraints
set_propagated_clock [all_clocks]

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Inputs are every enable, address and data pin, and a read is every path that
# starts at A_DOUT.
set roles [macro_roles]
if {[dict exists $roles unknown]} {
  error "macro slacks: [llength [dict get $roles unknown]] macros have no role"
}
set lines [list [format "%-12s %-40s %12s %12s" macro master "inputs (ns)" "read (ns)"]]
set failures {}
foreach role [lsort -dictionary [dict keys $roles]] {
  set inst [lindex [dict get $roles $role] 0]
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(A_CLK|A_DLY|A_BM|A_BIST_)}]
  set input_slack [worst_slack [find_timing_paths -to [get_pins $inputs] -path_delay max -group_path_count 1]]
  set read_slack [worst_slack [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]]
  if {$input_slack eq "" || $read_slack eq ""} {
    lappend failures "$role ($name) has no timed input or read path"
    continue
  }
  lappend lines [format "%-12s %-40s %+12.3f %+12.3f" $role [[$inst getMaster] getName] $input_slack $read_slack]
}

set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "macro slacks: FAIL: $failure"
  }
  exit 1
}
puts "macro slacks: [expr {[llength $lines] - 1}] macros in $out"
