# Synthesis of one module for the clock gating trial, with the settings of synth.tcl
# Arguments: top, netlist, stages folder, threads, then the sources

lassign $argv top netlist stages threads
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No constraints at module level, so the core clock's period is given here
read_rtl -top $top {*}$sources
synthesize -period 8.138 -stages $stages
report_cell_usage
write_netlist -flat -paths $netlist
