# Netlist of one stage database (STAGE_DB to STAGE_NETLIST), for builds made
# before each stage wrote its own, such as release 1.0's, so that the area
# ledger can read them

if {![file exists $::env(STAGE_DB)]} {
  error "stage netlist: no database $::env(STAGE_DB)"
}
read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
puts "stage netlist: $::env(STAGE_NETLIST)"
