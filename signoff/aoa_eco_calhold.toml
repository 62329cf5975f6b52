# Dinantian-AOA release 1.4, production stepping: CTRL.cal_hold made in the
# metal and via layers of release 1.3's production revision
include = ["signoff/aoa.limits.toml", "signoff/aoa.supply.toml"]
design = "design.json"
# Timeouts are stretched for the full run, as in release 1.3: the decks read the
# same die with its fill.
patience = 5

# The start is release 1.3's layout, rebuilt from its own commit (make starts);
# layout is the changed revision under judgement.
[vars]
start = "build/release13/build/aoa_eco/final"
layout = "build/calhold_eco/final"

# The change is functional, so equivalence is taken against a synthesis of the
# changed RTL, and the rtl check and the gate-level bench against the changed
# RTL and bench. That synthesis is release 1.3's with the cones of the changed
# registers taken from the full synthesis of the changed RTL (make
# calhold-synthesis), because the full synthesis restructures the search's
# multipliers, whose next states the check then leaves undecided. The
# equivalence checker proves it equal to the changed RTL.
[files]
synth = "build/calhold/synth/aoa.v"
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

# A metal-only change: every cell, place and fill cell of the start stays, and so
# do the pins, the outline and the clock tree.
[frozen]
start = "$start/aoa.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change rewires spare cells that release 1.2 placed and release 1.3 kept, in the metal and via layers alone, so the base layers of release 1.3's production revision are kept"

# No cell is added, removed, resized or moved
[[goal]]
figure = "metal_only_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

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
# The entries name the functional mode alone. Shift mode holds both
# synchronizers released with test_mode, as in release 1.3.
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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched into release 1.3's layout after placement, and the change
# leaves the chains as they are, so the synthesis that is the reference has none.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement of release 1.3's layout, and the change keeps its chains"

# Power from the sustained workload
[power]
mode = "func"
workload = "test=workload"
# The sustained phase alone: the engine runs while snapshots arrive back to
# back. The rest of the run is the manifold load, idle waits and the drain.
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The kit's main DRC rules only, as for release 1.3; the kit's full deck runs
# outside sign-off for the release
[decks]
extra_rules = false
