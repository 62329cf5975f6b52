# Synthesis of aoa with gatesyn, at the slow corner
# Arguments: file list, netlist, stages folder, threads, then NAME=VALUE parameters of the top.

lassign $argv file_list netlist stages threads
set parameters [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $threads

# Libraries, the macros last
# The flow platform's cell views, which sign-off reads
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to layout
# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops only. Delay cells belong to hold repair.
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers as written, each storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flat build, with every cell named by the module it came from
set_keep_hierarchy -all -across

# Design
set sources [split [string trim [read [open $file_list]]] "\n"]
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top aoa {*}$options {*}$sources
read_sdc -read_dir /opt/signoff constraints/aoa_func.sdc

synthesize -stages $stages
report_results
report_cell_usage
write_netlist -flat -paths $netlist
