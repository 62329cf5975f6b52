# Parasitics of the final layout, extracted as sign-off extracts them

source flow/settings.tcl
read_views
read_def $::env(ROUTED)
set out $::env(OUT)
file mkdir $out

# One nominal extraction with the platform's rules and the technology LEF's
# cut resistances. Sign-off scales its capacitance by 1.12 for the slow corner
# (maximum RC) and by 0.88 for the fast one (minimum RC), through the C_UNIT
# of each SPEF file, and so do we.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nominal.spef

array set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
set file [open $out/nominal.spef]
set text [read $file]
close $file
foreach corner {slow typ fast} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale($corner) PF" scaled]} {
    error "extraction: no C_UNIT line of 1 PF in $out/nominal.spef"
  }
  set file [open $out/$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $out/nominal.spef
puts "extraction: slow, typ and fast SPEF in $out"
