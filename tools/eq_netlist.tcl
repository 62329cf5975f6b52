# Netlist for equivalence checking: a layout or netlist without its scan outputs.
# EQ_LAYOUT is a database, a DEF, or a Verilog netlist of the top module aoa;
# the last two are read with the flow platform's LEFs.

set layout $::env(EQ_LAYOUT)
if {[string match *.def $layout] || [string match *.v $layout]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist} {
    if {[file exists $platform/$macro.lef]} {
      read_lef $platform/$macro.lef
    } else {
      read_lef $kit/$macro.lef
    }
  }
  if {[string match *.def $layout]} {
    read_def $layout
  } else {
    read_verilog $layout
    link_design aoa
  }
} else {
  read_db $layout
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
