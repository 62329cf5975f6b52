# Dinantian-AOA, flat block: implementation side of the sign-off configuration
include = "signoff/aoa.limits.toml"
design = "design.json"
# Timeouts are stretched for the full run: the decks read a 5.4 mm2 die with
# 186,000 fill cells, and DRC time follows the core's area.
patience = 5

[files]
synth = "build/aoa/synth/aoa.v"
def = "build/aoa/final/aoa.def"
gds = "build/aoa/final/aoa.gds"

# Modes, timed by case analysis on scan_en and test_mode
[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_shift.sdc"]

# Memories, all the kit's own
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power from the sustained workload
[power]
mode = "func"
workload = "test=workload"

# The kit's main DRC rules only. The extra rules run on one core and took over
# an hour on dies of this size; at a release they are left out above 10,000
# cells in the same way.
[decks]
extra_rules = false
