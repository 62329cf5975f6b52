# Database and netlist of the patched layout, from its spliced DEF

source flow/settings.tcl
set out $::env(OUT)
set revision $::env(REVISION)

set_thread_count $threads
read_views
read_def $out/aoa.def
set block [ord::get_db_block]
check_net_names

# Every row of the table stands in the layout
set file [open $::env(TABLE)]
set rows 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign [split [string trim $line] "\t"] instance pin start_net new_net
  set net [[[$block findInst $instance] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $new_net} {
    error "final: $instance/$pin is not on $new_net"
  }
  incr rows
}
close $file
puts "final: the $rows pin moves of the table stand in $out/aoa.def"

# Antennas over the whole layout, old nets as well as new
set antennas [check_antennas -report_file $reports/metal_final.antenna.rpt]
puts "final: $antennas antenna violations in the patched layout"
if {$antennas} {
  error "final: $antennas antenna violations ($reports/metal_final.antenna.rpt)"
}

write_db $out/aoa.odb
write_verilog $out/aoa.v
puts "final ($revision): $out/aoa.odb and $out/aoa.v written"
