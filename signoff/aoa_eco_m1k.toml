# Dinantian-AOA with 1024x64 covariance macros, production stepping: the ECO on the routed base revision
include = ["signoff/aoa_m1k.limits.toml", "signoff/aoa.supply.toml"]
design = "design.json"
# Timeouts are stretched for the full run, as for the base: the decks read the
# same die with its fill.
patience = 5

# The base is the signed-off engineering stepping that the ECO starts from, and
# layout is the revision under judgement. The base's own figures come from this
# file too, with -D layout=build/aoa/final.
[vars]
base = "build/aoa/final"
layout = "build/aoa_eco/final"

# The ECO changes sizes and adds buffers on the base's routed netlist, so the
# base's final netlist is the reference for equivalence.
[files]
synth = "$base/aoa.v"
def = "$layout/aoa.def"
gds = "$layout/aoa.gds"

# Modes, timed by case analysis on scan_en and test_mode, at the production
# hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]
vars = { REVISION = "production" }

[[mode]]
name = "shift"
sdc = ["constraints/aoa_shift.sdc"]
vars = { REVISION = "production" }

# Production hold uncertainty of 60 ps on every clock of both modes
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["func"]
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = ["scan_core_clk", "scan_reg_clk"]
modes = ["shift"]
uncertainty_ns = [0.06, 0.25]

# What the ECO may not change
[frozen]
start = "$base/aoa.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the production stepping keeps the RTL, pins, clock tree and outline of the base, and changes only the sizes of data-path drivers, buffers on long nets and delay cells for hold"

# At most 1,500 cells added or resized
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 1500

# Register port crossing
# core_clk and reg_clk are unrelated, and the handshake of the register port is
# the only place where they meet.
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
to = ["u_regport.u_request_sync.meta"]
reason = "the port's request level enters core_clk through the two-flop synchronizer u_request_sync (Register port crossing, Signals)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done", "u_reg_core.busy", "u_reg_core.ready"]
to = ["u_regport.u_done_sync.meta", "u_regport.u_busy_sync.meta", "u_regport.u_ready_sync.meta"]
reason = "the core's done, busy and ready levels are registers of their own and return to reg_clk through two-flop synchronizers (Register port crossing, Signals)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_wdata", "u_regport.held_write"]
reason = "the held access loads only when an access starts, with done_synced and busy_synced low, and the core reads it only behind core_req, so it is stable for at least two core cycles before it is used (Register port crossing, Normal access)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
to = ["u_regport.reg_rdata"]
reason = "the core loads its read data before core_done rises, and reg_rdata loads it only on the edge at which done_synced is first seen high (Register port crossing, Normal access)"

# Resets
# Both resets assert at once and release through two flops of their own clock.
# The entries name the functional mode alone, as for the base.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_core_reset.released"]
modes = ["func"]
reason = "core_rst_n is asynchronous and is released to core_clk through the two-flop reset synchronizer u_core_reset (Resets)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage", "u_reg_reset.released"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and is released to reg_clk through the two-flop reset synchronizer u_reg_reset (Resets)"

# Memories, all the kit's own
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is already in the base's netlist, which is the reference here, so the
# equivalence check compares the chains too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement of the base, whose final netlist holds them"

# Power from the sustained workload
[power]
mode = "func"
workload = "test=workload"
# The sustained phase alone: the engine runs while snapshots arrive back to
# back. The rest of the run is the manifold load, idle waits and the drain.
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The kit's main DRC rules only, as for the base
[decks]
extra_rules = false
