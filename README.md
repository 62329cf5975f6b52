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

The picture is the routed base of release 1.2 in its outline (2.89 x 1.82 mm):
covariance banks in the south band, manifold banks and the register port
corridor in the north, snapshot pins on the west edge, and the scan pins in the
openings of the south bank row.

## Status

Release 1.2 keeps 1.1's RTL and outline and adds 441 spare cells in 63
islands, so that a later functional change can be made in the metal and via
layers alone. Both revisions are **signed off** with the spares in. Since the
release, power is taken in the workload's sustained phase, and both revisions
were signed off again in full, with `--record`, on the unchanged layout. The
figures come from those recorded runs on commit `0231c67`, whose layout is
that of `1ef3dd9` (runs, Power window, and runs, Spare cells).

- Base revision: `make signoff-base` gave SIGNOFF PASS with `--record`, and
  every own check passed, the spare-cell report and the power ledger among
  them.
- Production revision: `make eco` and `make eco-signoff` gave SIGNOFF PASS
  with `--record` (the same 39 ECO cells), and the ECO's own checks and faults
  passed. The spare-cell report found no spare changed between the two
  revisions, and both layouts equal the recorded base-layer digests.
- Power: 42.93 mW in the sustained window (base; 42.94 mW production),
  against 26.00 mW averaged over the whole run in 1.2's first record. The power
  ledger (`make power-ledger`) sums sign-off's power by clock connectivity. Its
  tables for 1.2 in the window and over the whole run, and for 1.1 over the
  whole run, are in runs/power; 1.2's rise of 0.81 mW over 1.1 is the spare
  flops' clock pins (0.32 mW) and the tree rebuilt for them (0.50 mW).
- The plan (Power) proposes the clock gating of release 1.3: 34 gates on 1,851
  of the 2,059 ungated core_clk flops, an expected 32.8 mW in the window and a
  goal of 34.0 mW. It was reviewed (design review, findings 17 to 24), and its
  proof method was tried on one register (`make gating-trial`).
- Spare cells: every standard cell lies within 292.5 um (Manhattan) of a spare
  of each type, against the plan's rule of 300 um (plan, Spare cells). The
  spares take 6,858 um2 (0.63% of the standard-cell area).
- The bench has its last tests before it is locked for release 1.3. A fourth
  mutant draw was answered with two new steps and a proof, and every survivor
  of the four draws that the verification plan calls equivalent is proved from
  the repository (`make mutant-proofs`, with its wrong copies in
  `make mutant-proofs-fault`). With the final bench the draws catch 28/30 and
  18/20 (default seed), 28/30 and 20/20, 29/30 and 18/20, and 29/30 and 20/20
  (seeds 2 to 4), and every survivor is proved equivalent.
- `make views` and `make views-check` on both revisions: the models agree with
  flat timing within 17.9 ps against the 20 ps tolerance (release 1.2's layout).
- `signoff run --release` passed on both configurations with the power window
  (30 and 31 checks, on `42c0305`), as it did for release 1.2. `make signoff`
  from a clean clone of `b486757` gave SIGNOFF PASS on both revisions in 47
  minutes with every figure and both base-layer digests equal to the record.
  The views and the clean rebuild were not run again for the power window.
- The kit's full deck with its extra rules, and the stricter antenna deck,
  finished on both final GDS of release 1.2: no extra-rule or antenna marker;
  the off-grid markers lie in the kit's SRAM macros and the density markers are
  the fill left to the chip, as in 1.1.

What is open, or not run:

- The power goal of release 1.3 (34.0 mW in the window) is a plan: no gate is
  in the RTL yet. Its figures rest on a model that a trial tree on the gated
  netlist must confirm, and on proofs of the memory-holding modules that were
  not tried (plan, Power, Proving the gated RTL).
- Sign-off's macro power is an estimate that multiplies the enable pins'
  duties as if they were independent, so it grows with the square of the
  access rate (0.84 mW over the whole run, 5.63 mW in the window).
- Spares plus the ECO's full allowance of 1,500 cells stand at 56.04%, 0.04
  point over the 56% that the plan derives the spare total from. The spares fit
  the headroom of 1.1's figures, but the rebuilt base's other cells came out
  3,512 um2 larger than 1.1's (runs, Spare cells).
- Hold slack at the fast corner fell by 20 ps in both revisions against 1.1
  (+0.056 ns at 40 ps, +0.036 ns at 60 ps), on the snapshot inputs, whose port
  buffers are now fixed delay cells. Setup and transition are better than 1.1's.
- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, which stands in signoff/pending. The block has 52,265 cells from
  synthesis against the corrected plan of about 53,000 (Dinantian-AOA plan,
  Lane count).
- Sign-off's DRC treats the SRAM macros as black boxes and leaves out the kit's
  extra rules and metal density above 10,000 cells; the kit's decks ran outside
  it (runs, Spare cells). Metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps as the integration
  notes state them.
- The flow's estimates before routing scatter against sign-off by endpoint, and
  a small change of placement moves hold repair between about 110 and 720
  cells (runs, Spare cells).
- Two of the fourth draw's tests are weak: mutant 101 is caught in 25 of 32
  clock phases, and mutant 16's test also accepts the zero-power form that the
  interface allows (runs, Mutants).
- No metal-only change has been made yet; the plan says how one will be.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.2's layout on `0231c67` (runs/signoff.csv), unless the row says
otherwise. They equal those of 1.2's first record on `50e2dfb`, but for the
power, which is now taken in the sustained window. Release 1.1's figures (recorded runs on `0dec9ed`) stand in the last
column. Release 1.0's stand in its commit.

| Target (specification) | Limit | 1.2 base | 1.2 production | 1.1 base / production |
| --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.318 ns | +0.318 ns | +0.237 / +0.237 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.056 ns, both modes | | +0.076 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.036 ns (sign-off before the ECO) | +0.036 ns, both modes | +0.056 / +0.056 ns |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | 0.966 ns worst; 8 pins over 0.9 ns | none over 0.9 ns | 0.986 ns / none over 0.9 ns |
| Hold buffers | < 10% of cell area after the ECO | 242, 0.16% | 242, 0.16% (the ECO added none) | 119, 0.08% |
| ECO cells added or resized | <= 1,500 | | 39 (22 added, 17 resized), 3 moved by at most 7.56 um | 43 (21, 22), 7 moved |
| Standard-cell area (area ledger, Liberty sizes) | as small as the function allows | 1.0939 mm2, of which spares 0.0069 | 1.0941 mm2 | 1.0825 / 1.0828 mm2 |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.6% (56.04% with the ECO's full allowance) | 55.6% | 55.4% / 55.4% |
| Die area, outline fixed by utilization | <= 5.2582 mm2 (1.1's outline) | 5.258 mm2 (2892.00 x 1818.18 um) | the same outline | 5.258 mm2 |
| Spare cells (own report) | each type within 300 um of every cell | 63 islands, 441 cells; largest 292.5 um, 95th percentile 235 um | 0 spares changed | none |
| Static IR drop per rail | 3% | 0.11% | 0.11% | 0.11% / 0.11% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) | the same RTL | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | the same RTL | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 52,265, NUM_LANES = 1 | the base netlist plus the ECO | 52,265 |
| DRC and LVS | clean | sign-off: 0 markers, LVS clean, no antenna | the same | the same |
| Power, sustained workload (typical corner) | | 42.93 mW in the sustained window (recorded run on `0231c67`); 26.00 mW over the whole run (1.2's first recorded run, `50e2dfb`) | 42.94 mW in the window (`0231c67`); 26.00 mW over the whole run (`b2fca27`) | 25.19 mW over the whole run |
| Clock skew, insertion and SRAM lead (own report) | | core_clk skew 0.157 ns, insertion 2.170 ns at slow; SRAM lead 1.141 ns slow, 0.455 ns fast | the tree is frozen | 0.156, 2.105, 1.253, 0.523 ns |

## Releases

| Release | Clean rebuild ran on | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git clone REPOSITORY aoa-1.0 && cd aoa-1.0 && git checkout 284d99c && make signoff` |
| 1.1 | `71a25e3` (layout of `0dec9ed`) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `git clone REPOSITORY aoa-1.1 && cd aoa-1.1 && git checkout 71a25e3 && make signoff` |
| 1.2 | `b486757` (layout of `1ef3dd9`) | the same RTL and outline with 441 spare cells for metal-only changes, and the bench's new tests; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.2 && cd aoa-1.2 && git checkout b486757 && make signoff` |

REPOSITORY is this repository's path or address. An older release is rebuilt
in a clone of its own, because its copy of the limits predates the present
outline goal, and a checkout of it in this working copy would mix the two. Such
a rebuild shows that release's own results: its layout, its sign-off against
the limits as they stood at its commit (the lock check is not applicable, since
the clone stands alone), and its own checks. It does not judge the old release
against the present limits. The rebuild of 1.2 also compares both revisions
with the recorded base-layer digests, which a metal-only change relies on.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the block's SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model (Python) and the Murphi protocol models |
| tests/ | scenario generator and its cases, unit tests, deliberate faults, the mutant survivors' proofs and the gating trial (tests/proofs), the load-rate probe (tests/power) |
| constraints/ | SDC of the modes `func` and `shift`; REVISION selects the base or the production values |
| flow/ | one layout script per stage (the spare cells among them), the ECO, the hand-off views, with the settings by stage |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, clock report, hold share, ECO and view checks, spare-cell report, base-layer digest, power ledger) |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| doc/ | the plan (specification), interface, review tables, integration notes, verification plan |
| runs/ | the table of runs, a record of each run that decided something, and the power tables (runs/power) |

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
| `make signoff` | both revisions, the base first: each one's whole sign-off run and the project's own checks (`make signoff-base`, `make eco-signoff`, the spare-cell report among them), then both layouts against the recorded base-layer digests |
| `make spare-report`, `make layout-digest` | the spare cells by type and island, their distances, ties, clocks and chains; the digest of each revision's cells, places and fill against runs/layout_digests.txt |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners, SPEF, SDC), and their check against flat timing |
| `make area-ledger`, `make correlation` | the standard-cell area by class and unit for every stage, and the final layout's timing against the last sign-off run |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make eco-check-faults`, `make views-check-fault`, `make area-ledger-fault`, `make correlation-fault`, `make spare-report-fault`, `make layout-digest-fault` | the deliberate faults that the own checks must catch |
| `make power-ledger` | sign-off's power of a revision by clock-tree class, by unit and by register group (in `make signoff` for both revisions) |
| `make load-rates` | the enable and change rates of the proposed clock gates in the workload's sustained window, on the RTL (outside CI) |
| `make mutant-proofs`, `make gating-trial` | the equivalence proofs of the surviving mutants, and the trial of the gated-RTL proof on one register (outside CI) |
| `make power-ledger-fault`, `make load-rates-fault`, `make mutant-proofs-fault`, `make gating-trial-fault` | the deliberate faults of these, each of which must fail |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
