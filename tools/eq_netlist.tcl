# Netlist for equivalence checking: the stitched layout without its scan outputs

read_db $::env(EQ_LAYOUT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
