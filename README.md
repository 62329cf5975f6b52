# Dinantian-AOA

Dinantian-AOA is the eight-antenna angle-of-arrival cell mapper of the drive-test
scanner's baseband ASIC. It calibrates channel-estimator snapshots, accumulates
each LTE or NR cell's 8x8 covariance in nine SRAM banks, decomposes one cell at a
time with a cyclic complex Jacobi engine and scans 512 manifold vectors (MUSIC)
to send up to three bearings per cell, each with its power. It is built for IHP
SG13G2 at 122.88 MHz as one flat block, `aoa`, with 13 SRAM macros.

![Placed block](doc/images/placement.png)

The picture is the detailed placement of the trial floorplan (2.92 x 1.84 mm):
covariance banks in the south band, manifold banks and the register port corridor
in the north, snapshot pins on the west edge.

## Status

The block is **not signed off**. The figures below come from commit `dac00c9`
unless a row says otherwise. What is closed and what is open:

- Closed: the specification and interface, the bit-exact reference model, the two
  Murphi models of the accumulation protocol, the full-size RTL at NUM_LANES = 1,
  the self-checking testbench (11 runs, all passing in Verilator and in the
  four-state simulator), coverage over 90%, the constraints of both modes, and the
  flow through detailed placement on the designed floorplan with equivalence of
  the stitched netlist to the RTL.
- Open: the clock tree, routing, GDS and the full sign-off run (none has been
  run to completion yet), the production-stepping ECO, the hand-off views, and
  RTL freeze with its final outline. The mutant check caught 13 of 20 control
  mutants, one short of its bar. The block has 52,619 cells against the planned
  32,000, because multipliers in this kit cost about twice what the plan assumed
  (doc/plan.rst, Lane count). Every open sign-off item stands in signoff/pending.

## Targets and results

| Target (specification) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock period, slow corner, 5% OCV, 250 ps setup uncertainty | 8.138 ns | +0.67 ns setup slack at detailed placement, ideal clocks, TNS 0 | runs/outline_trial.rst |
| Hold, 40 ps uncertainty | >= 0 | -0.70 ns before the clock tree, all on SRAM data inputs that the early SRAM branch must cover; not yet measured after the tree | runs/outline_trial.rst |
| Port budgets (3.3 / 4.1 / 11.3 ns) | as specified | in the SDC; `signoff --early` passes sdc, constrained and exceptions | make flow-ci |
| Core-net transition | 1.2 ns | not yet measured on a routed design | |
| Utilization | 56% | 54.3% placed in the trial outline, sized for 56% routed with the ECO | runs/outline_trial.rst |
| Static IR drop per rail | 3% | not yet run | |
| Hold buffers after the ECO | < 10% of cell area | not yet run | |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 | testbench run test=workload |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | testbench run test=workload |
| Cells | about 32,000 | 52,619 (NUM_LANES = 1) | runs/synth_lanes.rst, runs/outline_trial.rst |
| Routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as set in the flow and checked by the floorplan check | make check-floorplan |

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
| `make ci` | the landing check: `signoff run signoff/aoa.toml --only lock,design,bench`, then `make flow-ci` |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place` | synthesis and layout through detailed placement in build/aoa |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults` | the deliberate faults that the own checks must catch |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
