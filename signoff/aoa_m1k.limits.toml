# Dinantian-AOA with 1K-word covariance macros: targets of the specification for
# both revisions of the derivative, at the 122.88 MHz part's clock
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.138

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.25]

# Snapshot link (west) and report stream (north), on core_clk
[[timing.port]]
name = ["snap_valid", "snap_data*", "snap_cell*", "snap_pilot", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["snap_ready", "rpt_valid", "rpt_data*"]
modes = ["func"]
output_ns = [0.0, 4.1]

# Register port (north), on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 11.3]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 11.3]

# Scan shift, every port against its shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Boundary drive and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: cycles per accepted snapshot times the lane count, and cycles per cell
[[goal]]
figure = "snapshot_lane_cycles"
value = "bench_snapshot_cycles * bench_lanes"
max = 36.0

[[goal]]
figure = "bench_cell_cycles"
max = 32000

# Outline: the derivative's own, fixed by 56% utilization with four 1024x64 and
# one 512x64 covariance macros (about 4.96 mm2 by the plan); the bound leaves 2%
# for the three macro columns' fit
[[goal]]
figure = "die_area_um2"
max = 5050000

# Power in the workload's sustained window (the bench's FIGURE lines
# sustained_start_ns and sustained_end_ns), at the typical corner: the 122.88 MHz
# part's 33.0 mW plus 1.0 mW, the 1024x64 macros' larger access energy at the same
# accesses less the four bank pipelines that go
[[goal]]
figure = "power_mw"
max = 34.0
