# Verilog netlist of a placed DEF, for the scan shift simulation

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist} {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_VERILOG)
