# aoa, functional mode

source /opt/signoff/sdc.tcl

set core_period 8.138
set reg_period 25.0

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
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Mode
# Scan shift and test mode are off in normal operation, so the scan muxes, the
# clock gate test enables and the reset bypass are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The chains never shift in normal operation, so their inputs are held low too.
# That takes the scan data pin of the first flop of each chain out of timing
# here, and shift mode times it.
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $max_transition [current_design]

# Snapshot link and report stream
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {snap_valid snap_data[*] snap_cell[*] snap_pilot rpt_ready}]
set core_outputs [get_ports {snap_ready rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -max 3.3 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.1 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Register port
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 11.3 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 11.3 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Resets
# Each reset port asserts the flops of its synchronizer asynchronously and is
# released inside the block, so it is taken as unclocked and only its flight
# time to those flops is bounded, to one period of the clock that releases it.
# Removal is meaningless for an asynchronous input.
set_input_delay 0.0 [get_ports {core_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# Request and acknowledge pass through two-flop synchronizers, and the address,
# write data, read data and the ready flag are held stable for at least two
# destination cycles before they are sampled. Every path between the two clocks
# is therefore bounded to one core period without clock latency, which keeps the
# bits of a held word together, and its hold check is removed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
