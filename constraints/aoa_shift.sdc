# aoa, scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 40.0
set port_budget [expr {0.4 * $shift_period}]

# Revision
# The production stepping holds hold uncertainty at 60 ps and core-net
# transition at 0.9 ns, from the latest fast-corner hold spread and the SRAM
# input tables, which are trusted only to 0.9 ns. REVISION selects it, from the
# environment or a Tcl variable; the base revision is the default.
if {![info exists REVISION]} {
  set REVISION [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
}
switch -- $REVISION {
  base {
    set hold_uncertainty 0.04
    set max_transition 1.2
  }
  production {
    set hold_uncertainty 0.06
    set max_transition 0.9
  }
  default {
    error "REVISION must be base or production, not $REVISION"
  }
}

# Clocks
create_clock -name scan_core_clk -period $shift_period [get_ports core_clk]
create_clock -name scan_reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Mode
# Shift is timed with scan_en and test_mode high: every flop takes its scan
# input, every clock gate is open and both internal resets are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $max_transition [current_design]

# Core clock ports and chains 0 to 6
set outside [at_mean_arrival scan_core_clk]
set core_inputs [get_ports {snap_valid snap_data[*] snap_cell[*] snap_pilot rpt_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {snap_ready rpt_valid rpt_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $port_budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $port_budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Register clock ports and chain 7
set outside [at_mean_arrival scan_reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$outside -max $port_budget $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max $port_budget $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Resets
# test_mode holds both synchronizers released, so the reset ports reach no
# timed pin here. They keep the shift budget of their own clock.
set_input_delay {*}[at_mean_arrival scan_core_clk] -max $port_budget [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival scan_core_clk] -min 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival scan_reg_clk] -max $port_budget [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival scan_reg_clk] -min 0.0 [get_ports reg_rst_n]

# Crossing between the shift clocks
# No chain mixes the two clocks, but functional logic between the domains still
# ends on macro pins and clock gate enables. Both clocks come from one tester
# and are not related in phase, so those paths are bounded to one shift period
# without clock latency, as in normal operation, and their hold check is removed.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks scan_reg_clk] -to [get_clocks scan_core_clk]
set_false_path -hold -from [get_clocks scan_reg_clk] -to [get_clocks scan_core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_reg_clk]
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_reg_clk]
