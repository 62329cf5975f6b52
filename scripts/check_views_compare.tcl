#!/usr/bin/env tclsh
# Compare the port timing of the views with the routed block's, corner by corner
# usage: check_views_compare.tcl TOLERANCE_PS LABEL FLAT MODEL [LABEL FLAT MODEL ...]

set arguments [lassign $argv tolerance]
if {![string is double -strict $tolerance] || [llength $arguments] == 0 || [llength $arguments] % 3} {
  puts "views check: FAIL: usage: check_views_compare.tcl TOLERANCE_PS LABEL FLAT MODEL ..."
  exit 1
}

set checks {setup hold late early}
set faults {}

# {PORT CHECK EDGE} value, or the reason why the file can't be read
proc measured {label file} {
  global checks
  if {![file exists $file]} {
    return -code error "$label: $file is missing"
  }
  set values {}
  set input [open $file]
  set number 0
  while {[gets $input line] >= 0} {
    incr number
    set fields [split $line \t]
    lassign $fields port check edge value
    if {[llength $fields] != 4 || $check ni $checks || $edge ni {rise fall}
        || !($value eq "none" || [string is double -strict $value])} {
      close $input
      return -code error "$label: line $number of $file is not understood: $line"
    }
    dict set values [list $port $check $edge] $value
  }
  close $input
  if {![dict size $values]} {
    return -code error "$label: $file is empty"
  }
  return $values
}

foreach {label flat_file model_file} $arguments {
  if {[catch {measured $label $flat_file} flat] || [catch {measured $label $model_file} model]} {
    lappend faults [expr {[info exists model] ? $model : $flat}]
    unset -nocomplain flat model
    continue
  }
  set worst {}
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key port check edge
    if {![dict exists $flat $key] || [dict get $flat $key] eq "none"} {
      lappend faults "$label: the routed block has no $check at $port ($edge)"
      continue
    }
    if {![dict exists $model $key] || [dict get $model $key] eq "none"} {
      lappend faults "$label: the model has no $check arc at $port ($edge)"
      continue
    }
    set difference [expr {1000.0 * ([dict get $model $key] - [dict get $flat $key])}]
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference "$port $edge"]
    }
    dict lappend counts $check 1
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s: %s at %s (%s) is %+.1f ps off the routed block" $label $check $port $edge $difference]
    }
  }
  set parts {}
  foreach check $checks {
    if {![dict exists $worst $check]} {
      lappend faults "$label: no $check was compared"
      lappend parts "$check none"
      continue
    }
    lassign [dict get $worst $check] difference where
    lappend parts [format "%s %d worst %+.1f ps (%s)" $check [llength [dict get $counts $check]] $difference $where]
  }
  unset -nocomplain flat model counts
  puts "views check: $label: [join $parts {, }]"
}

if {[llength $faults]} {
  set shown [lrange $faults 0 4]
  if {[llength $faults] > 5} {
    lappend shown "and [expr {[llength $faults] - 5}] more"
  }
  puts "views check: FAIL: [join $shown {; }]"
  exit 1
}
puts "views check: PASS (within $tolerance ps)"
