# Dinantian-AOA

Dinantian-AOA is the eight-antenna angle-of-arrival cell mapper of the drive-test
scanner's baseband ASIC. It calibrates channel-estimator snapshots, accumulates
each LTE or NR cell's 8x8 covariance in nine SRAM banks, decomposes one cell at a
time with a cyclic complex Jacobi engine and scans 512 manifold vectors (MUSIC)
to send up to three bearings per cell, each with its power. It is built for IHP
SG13G2 at 122.88 MHz as one flat block, `aoa`, with 13 SRAM macros.

![Routed block](doc/images/routed.png)

The picture is the routed block in its final outline (2.95 x 1.84 mm): covariance
banks in the south band, manifold banks and the register port corridor in the
north, snapshot pins on the west edge.

## Status

The base revision (engineering stepping) is **signed off**: `make signoff` on a
clean clone of commit `2b0fbe7` rebuilt the block from RTL to GDS and gave
SIGNOFF PASS at its one level, with the same figures as the recorded run on
commit `94254f7`, and the project's own checks passed (runs/rtl_freeze.rst). The RTL is frozen and the outline is
fixed (Dinantian-AOA plan, sections Floorplan and RTL freeze). The block as a whole is **not
done**, because the production-stepping revision does not exist yet. What is
open:

- The production-stepping ECO (hold uncertainty 60 ps, core-net transition
  0.9 ns), its own sign-off configuration and its figures before and after.
- The hand-off views beyond the GDS and the netlist: LEF abstract, Liberty timing
  models, SPEF and SDC, for both revisions.
- Not run on the signed-off layout: the kit's extra DRC rules (left out by the
  sign-off configuration above 10,000 cells), metal density, and the stricter
  antenna deck on the nets into the SRAMs.
- The IR drop figure assumes the chip's TopMetal2 straps as the integration notes
  state them.
- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, and the block has 52,566 cells from synthesis against that plan,
  because multipliers in this kit cost about twice what the plan assumed
  (Dinantian-AOA plan, Lane count). The misstated limit stands in signoff/pending.

## Targets and results

Figures from commit `94254f7` (make signoff; runs/rtl_freeze.rst and
runs/signoff.csv) unless the row says otherwise. Timing is sign-off's, on
extracted parasitics with 5% OCV.

| Target (specification) | Limit | Measured, base revision |
| --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.656 ns slack (typ +2.751, fast +3.183) |
| Hold at fast and slow, 40 ps uncertainty | >= 0 | +0.113 ns at fast, +0.312 ns at slow, both modes |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass (port skew 0.063 ns) |
| Core-net transition | 1.2 ns | electrical check passes at every corner |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.5% base; 56.0% with the ECO's 1,500-cell allowance |
| Static IR drop per rail | 3% | 0.14% (VDD), fed at the TopMetal2 crossings |
| Hold buffers after the ECO | < 10% of cell area | 0.81% before the ECO (runs/hold_share.txt); the ECO is open |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold |
| Cells | about 32,000 | 52,566 from synthesis, NUM_LANES = 1 (runs/synth_lanes.rst) |
| Routing on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified | routing check passes; floorplan check passes |
| DRC and LVS | clean | 0 DRC markers (main rules), LVS clean, 0 router violations, no antenna |
| Clock skew, insertion and SRAM lead (own report) | | core_clk skew 0.201 ns and insertion 2.000 ns at slow; SRAM lead 1.134 ns slow, 0.494 ns fast |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the block's SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model (Python) and the Murphi protocol models |
| tests/ | scenario generator and its cases, unit tests, deliberate faults |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | one layout script per stage, with the settings by stage |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification), interface, review tables, integration notes, verification plan |
| runs/ | the table of runs and a record of each run that decided something |

## Building and checking

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Verilator, Python 3 and the team's tools listed in
tools/README.rst. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing check: `signoff run signoff/aoa.toml --only lock,design,bench,coverage,mutants`, the bench in the four-state simulator, the reset check, `make flow-ci` and the scan shift check |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place` | synthesis and layout through detailed placement in build/aoa |
| `make final` | the layout through clock tree, routing, fill and the GDS merge |
| `make signoff` | the whole sign-off run and the project's own checks on the final layout |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults` | the deliberate faults that the own checks must catch |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
