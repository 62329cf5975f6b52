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

The picture is the routed base in its final outline (2.92 x 1.83 mm): covariance
banks in the south band, manifold banks and the register port corridor in the
north, snapshot pins on the west edge, and the scan pins in the openings of the
south bank row.

## Status

Both revisions are **signed off** in the same outline. Release 1.0 is commit
`284d99c`; later commits change only documents and run records.

- Base revision: `make signoff-base` on commit `70cfda4` gave SIGNOFF PASS with
  `--record`, and every own check passed (run record, Base closure).
- Production revision: `make eco` and `make eco-signoff` on commit `2f36683`
  gave SIGNOFF PASS with `--record` (recorded in `284d99c`), and its own checks
  passed (run record, Production-stepping ECO).
- `signoff run --release` on both configurations, the kit's full DRC deck and
  the stricter antenna deck on both GDS, and `make signoff` on a clean clone of
  `284d99c`, which rebuilds both revisions from RTL to GDS and signs both off,
  are recorded in the run record Release 1.0.
- `make views` builds the hand-off views of both revisions, and `make
  views-check` holds their LEF abstracts and Liberty models to flat timing
  within 20 ps (Dinantian-AOA integration notes, Checking the views).

What is open, or not run:

- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, which stands in signoff/pending. The block has 52,566 cells from
  synthesis against the corrected plan of about 53,000, because a multiplier in
  this kit costs about twice what the first plan assumed (Dinantian-AOA plan,
  Lane count).
- Sign-off's DRC treats the SRAM macros as black boxes and leaves out the kit's
  extra rules and metal density above 10,000 cells. The kit's full deck, run
  outside it, found a Metal2 seam between abutted banks, which was fixed; its
  remaining findings are listed in the run record Release 1.0. Its extra
  rules found nothing on the base before that fix, and did not finish on the
  final GDS before the release. Metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps as the integration
  notes state them.
- The layout flow times with the kit's cell Liberty, while sign-off reads the
  flow platform's views, so the flow's own slack reads about 0.3 ns (setup) and
  23 ps (hold) below sign-off's. All figures below are sign-off's.
- With the full allowance of 1,500 ECO cells the outline would sit at 56.1%,
  because the final routed area came out 0.4% above the one that the outline was
  derived from; the production revision as built holds 55.6%.
- Mutant survivors: 2 of 30 over all modules and 3 of 20 in control logic, each
  argued equivalent at the ports and registers (Dinantian-AOA verification
  plan, Mutants).

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV: the base from its
recorded run on `70cfda4`, the production revision from its recorded run on
`2f36683` (runs/signoff.csv), unless the row says otherwise.

| Target (specification) | Limit | Base | Production |
| --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.920 ns | +0.920 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.105 ns, both modes | +0.087 ns (60 ps figure plus 20 ps) |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.085 ns (before run at the production limits) | +0.067 ns, both modes |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | 1.046 ns worst; 24 pins over 0.9 ns | 0.806 ns worst; none over 0.9 ns |
| Hold buffers | < 10% of cell area after the ECO | 2,223, 1.65% | 2,223, 1.65% (the ECO added none) |
| ECO cells added or resized | <= 1,500 | | 46 added, 18 resized, 6 moved (at most 11.3 um) |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.6% | 55.6% |
| Die area, outline fixed at RTL freeze | <= 5.411 mm2 | 5.323 mm2 (2915.52 x 1825.74 um) | the same outline |
| Static IR drop per rail | 3% | 0.10% (VDD) | 0.09% (VDD) |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) | the same RTL |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | the same RTL |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 52,566, NUM_LANES = 1 | the base netlist plus the ECO |
| DRC and LVS | clean | sign-off: 0 markers (main rules), LVS clean, no antenna | the same |
| Power, sustained workload | | 24.8 mW | 24.8 mW |
| Clock skew, insertion and SRAM lead (own report) | | core_clk skew 0.178 ns and insertion 2.044 ns at slow; SRAM lead 1.141 ns slow, 0.469 ns fast | the tree is frozen |

## Releases

| Release | Commit | Contents |
| --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline; views by `make views` |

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
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make eco-check-faults`, `make views-check-fault` | the deliberate faults that the own checks must catch |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
