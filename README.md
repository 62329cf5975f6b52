# Dinantian-AOA

Dinantian-AOA is the eight-antenna angle-of-arrival cell mapper of the drive-test
scanner's baseband ASIC. It calibrates channel-estimator snapshots, accumulates
each LTE or NR cell's 8x8 covariance in nine SRAM banks, decomposes one cell at a
time with a cyclic complex Jacobi engine and scans 512 manifold vectors (MUSIC)
to send up to three bearings per cell, each with its power. It is built for IHP
SG13G2 at 122.88 MHz as one flat block, `aoa`, with 13 SRAM macros, and is
delivered in two revisions: the base (engineering stepping) and the production
stepping, made from the routed base by a scripted hold and transition ECO.

![Routed block](doc/images/routed.png)

The picture is the routed base of release 1.1 in its outline (2.89 x 1.82 mm):
covariance banks in the south band, manifold banks and the register port
corridor in the north, snapshot pins on the west edge, and the scan pins in the
openings of the south bank row.

## Status

Release 1.1 recovers standard-cell area with the same RTL: both revisions are
**signed off** in a smaller outline (5.258 mm2 against 1.0's 5.323 mm2). Its
figures come from the recorded runs on commit `0dec9ed` (run record, Area
recovery).

- Base revision: `make signoff-base` on `0dec9ed` gave SIGNOFF PASS with
  `--record`, and every own check passed.
- Production revision: `make eco` and `make eco-signoff` on `0dec9ed` gave
  SIGNOFF PASS with `--record`, and the ECO's own checks and faults passed.
- The flow now times with sign-off's cell views and, on the final layout,
  sign-off's extraction: the worst paths between registers agree within 1.1 ps
  in each mode and corner (runs/correlation.txt).
- The kit's full DRC deck with its extra rules, and the stricter antenna deck,
  finished on the final GDS of both revisions: no extra-rule or antenna marker.
  The main tables' off-grid pin markers lie in the kit's SRAM macros, and the
  density markers are the fill left to the chip (run record, Area recovery).
- `make views` and `make views-check` on both revisions: the Liberty models
  and LEF abstracts agree with flat timing within 12.3 ps against the 20 ps
  tolerance (integration notes, Hand-off views).
- `make signoff` from a clean clone of `71a25e3` gave SIGNOFF PASS on both
  revisions in 45 minutes, with every figure equal to the recorded runs', and
  `signoff run --release` passed on both configurations (30 and 31 checks, the
  record check included).

What is open, or not run:

- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, which stands in signoff/pending. The block has 52,265 cells from
  synthesis against the corrected plan of about 53,000 (Dinantian-AOA plan,
  Lane count).
- Sign-off's DRC treats the SRAM macros as black boxes and leaves out the kit's
  extra rules and metal density above 10,000 cells; the kit's decks ran outside
  it as stated above. Metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps as the integration
  notes state them.
- The flow's estimates before routing scatter against sign-off by endpoint (up
  to 35 ps of hold near the margin, up to 0.72 ns of setup on paths with 2 to
  3 ns), and port paths read up to 137 ps worse in the flow than in sign-off,
  because the port budgets' reference register is chosen in each session.
- Mutant survivors at the default seed: 2 of 30 over all modules and 3 of 20
  in control logic, each argued equivalent at the ports and registers. A
  second draw (seed 2) passes the bars at 26 of 30 and 18 of 20, but four of
  its survivors are gaps in the bench, which is frozen for this release: the
  CELL_RESULT source count, an OFF_THRESHOLD between two sweeps, weak windows
  and manifolds of mixed low norms are not compared with the model (Dinantian-AOA
  verification plan, Mutants). Each was shown with a probe run outside the
  repository.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.1 on `0dec9ed` (runs/signoff.csv), unless the row says
otherwise. Release 1.0's base and production figures (`70cfda4`, `2f36683`)
stand in the last column for comparison.

| Target (specification) | Limit | 1.1 base | 1.1 production | 1.0 base / production |
| --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.237 ns | +0.237 ns | +0.920 / +0.920 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.076 ns, both modes | | +0.105 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.056 ns (sign-off before the ECO) | +0.056 ns, both modes | +0.085 / +0.067 ns |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | 0.986 ns worst; 15 pins over 0.9 ns | none over 0.9 ns | 1.046 / 0.806 ns |
| Hold buffers | < 10% of cell area after the ECO | 119, 0.08% | 119, 0.08% (the ECO added none) | 2,223, 1.65% |
| ECO cells added or resized | <= 1,500 | | 43 (21 added, 22 resized), 7 moved by at most 7.56 um | 64 |
| Standard-cell area (area ledger, Liberty sizes) | as small as the function allows | 1.0825 mm2 | 1.0828 mm2 | 1.1344 mm2 (base) |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.4% | 55.4% | 55.6% |
| Die area, outline fixed by utilization | <= 5.411 mm2 | 5.258 mm2 (2892.00 x 1818.18 um) | the same outline | 5.323 mm2 |
| Static IR drop per rail | 3% | 0.11% | 0.11% | 0.10 / 0.09% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) | the same RTL | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | the same RTL | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 52,265, NUM_LANES = 1 | the base netlist plus the ECO | 52,566 |
| DRC and LVS | clean | sign-off: 0 markers, LVS clean, no antenna | the same | the same |
| Power, sustained workload | | 25.2 mW | 25.2 mW | 24.8 mW |
| Clock skew, insertion and SRAM lead (own report) | | core_clk skew 0.156 ns, insertion 2.105 ns at slow; SRAM lead 1.253 ns slow, 0.523 ns fast | the tree is frozen | 0.178, 2.044, 1.141, 0.469 ns |

## Releases

| Release | Commit | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git checkout 284d99c && make signoff` |
| 1.1 | `d99dbba` (layout of `0dec9ed` and its records) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `make signoff` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the block's SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model (Python) and the Murphi protocol models |
| tests/ | scenario generator and its cases, unit tests, deliberate faults |
| constraints/ | SDC of the modes `func` and `shift`; REVISION selects the base or the production values |
| flow/ | one layout script per stage, the ECO, the hand-off views, with the settings by stage |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, clock report, hold share, ECO and view checks) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| doc/ | the plan (specification), interface, review tables, integration notes, verification plan |
| runs/ | the table of runs and a record of each run that decided something |

## Building and checking

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3 and the team's tools listed
in tools/README.rst. Only a `signoff` verdict of SIGNOFF PASS signs the block
off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing check: `signoff run signoff/aoa.toml --only lock,design,bench,coverage,mutants`, the bench in the four-state simulator, the reset check, `make flow-ci` and the scan shift check |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place`, `make final` | the base layout through detailed placement, or through routing, fill and the GDS merge |
| `make eco` | the production-stepping ECO on the routed base, after sign-off times the base at the production limits |
| `make signoff` | both revisions, the base first: each one's whole sign-off run and the project's own checks (`make signoff-base`, `make eco-signoff`) |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners, SPEF, SDC), and their check against flat timing |
| `make area-ledger`, `make correlation` | the standard-cell area by class and unit for every stage, and the final layout's timing against the last sign-off run |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make eco-check-faults`, `make views-check-fault`, `make area-ledger-fault`, `make correlation-fault` | the deliberate faults that the own checks must catch |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
