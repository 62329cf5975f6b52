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

The picture is the routed base of release 1.3 in its outline (2.89 x 1.82 mm):
covariance banks in the south band, manifold banks and the register port
corridor in the north, snapshot pins on the west edge, and the scan pins in the
openings of the south bank row.

## Status

Release 1.3 clock gates the core_clk register groups that hold their value in
most cycles: 25 gates of 17 kinds on 1,671 flops, written in the RTL through
the block's gate wrapper (plan, Power). Both revisions are **signed off** in
release 1.2's outline, with the testbench locked, at 32.74 mW in the workload's
sustained window against release 1.2's 42.93 mW and the goal of 34.0 mW. The
figures come from the recorded runs on commit `8f56b30` (runs, Release 1.3).

- Base revision: `make signoff-base` gave SIGNOFF PASS (29 checks) with
  `--record`, and every own check passed, the spare-cell report and the power
  ledger among them.
- Production revision: `make eco` on the new base (17 cells added, 11
  resized, 4 moved) and `make eco-signoff` gave SIGNOFF PASS (30 checks) with
  `--record` under the unchanged production limits, and the ECO's own checks and
  faults passed. The new base-layer digests of both revisions are in
  runs/layout_digests.txt.
- Power: the power ledger explains the saving class by class (runs, Release
  1.3, Power): 8.45 mW off the ungated flops, 2.32 mW off their leaf buffers and
  0.97 mW off the trunk, against 1.05 mW more behind the gates and 0.41 mW more
  below them. Every gate's measured open rate equals the plan's probe within
  0.0004 (`make gate-compare`, runs/power/gates_1_3.txt).
- The plan's nine bank port gates were taken out after the first trial layout:
  they saved 0.35 mW and cost 280 hold cells on the scan links of flops spread
  over up to 730 by 580 um.
- Setup (+0.740 ns) and hold (+0.088 ns at 40 ps, +0.068 ns at 60 ps) are
  better than release 1.2's, and fast hold on the snapshot inputs is back above
  1.1's +0.076 ns.
- Every gated module is proved equal to release 1.2's RTL by sequential
  equivalence, each gate read as its registers' load enable
  (`make gating-proofs`, eight SBY proofs in 2 minutes), and each of 15 wrong
  copies with an enable or reset term dropped fails (`make gating-proofs-fault`).
- The default mutant draw on the gated RTL catches 28 of 30 and 18 of 20, and
  its four survivors are 1.2's, each proved equivalent on the gated RTL
  (`make mutant-proofs`).
- `make views` and `make views-check` on both revisions: the models agree
  with flat timing within 12.7 ps against the 20 ps tolerance.
- `signoff run --release` passed on both configurations (30 and 31 checks).
  `make signoff` from clean clones of `93e215b` and of `9838b52` gave SIGNOFF
  PASS on both revisions in 40 and 36 minutes, with every figure and both
  base-layer digests equal to the record.
- The kit's full deck with its extra rules, and the stricter antenna deck,
  finished on both final GDS of release 1.3: no extra-rule or antenna marker;
  the off-grid markers lie in the kit's SRAM macros and the density markers are
  the fill left to the chip, as in 1.1 and 1.2.

What is open, or not run:

- Spares plus the ECO's full allowance of 1,500 cells stand at 56.12%, 0.12
  point over the 56% that the outline is derived from (release 1.2: 56.04%).
  The new gates' subtrees added about 2,200 um2 of clock buffers. It stands in
  signoff/pending with the three attempts made (runs, Release 1.3,
  Utilization).
- The gating proofs start from reset and run at one lane; a core reset in
  mid-run is left to the locked testbench's reset runs, and the equivalence
  checker's reading of the gated modules was not run (runs, Release 1.3,
  Proofs).
- Sign-off's macro power is an estimate that multiplies the enable pins'
  duties as if they were independent, so it grows with the square of the
  access rate (5.63 mW of the window's 32.74 mW).
- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, which stands in signoff/pending. The block has 51,972 cells from
  synthesis against the corrected plan of about 53,000 (Dinantian-AOA plan,
  Lane count).
- Sign-off's DRC treats the SRAM macros as black boxes and leaves out the kit's
  extra rules and metal density above 10,000 cells; the kit's decks run outside
  it. Metal fill is left to the chip.
- The IR drop figure assumes the chip's TopMetal2 straps as the integration
  notes state them.
- The flow's estimates before routing scatter against sign-off by endpoint, and
  a small change of placement moves hold repair by hundreds of cells (runs,
  Release 1.3, Trial layouts).
- Two tests of the locked bench are weak: mutant 101 of release 1.2's fourth
  draw is caught in 25 of 32 clock phases, and mutant 16's test also accepts the
  zero-power form that the interface allows (runs, Mutants). Seeds 2 to 4 were
  not drawn again on the gated RTL.
- No metal-only change has been made yet; the plan says how one will be.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.3 on `8f56b30` (runs/signoff.csv), unless the row says
otherwise. Release 1.2's figures are from its recorded runs with the power
window on `0231c67`. Earlier releases' figures stand in their commits.

| Target (specification) | Limit | 1.3 base | 1.3 production | 1.2 base / production |
| --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.740 ns | +0.740 ns | +0.318 / +0.318 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.088 ns, both modes | | +0.056 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.068 ns (sign-off before the ECO) | +0.068 ns, both modes | +0.036 / +0.036 ns |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | 0.957 ns worst; 6 pins over 0.9 ns | none over 0.9 ns | 0.966 ns / none over 0.9 ns |
| Hold buffers | < 10% of cell area after the ECO | 103, 0.07% | 103, 0.07% (the ECO added none) | 242, 0.16% |
| ECO cells added or resized | <= 1,500 | | 28 (17 added, 11 resized), 4 moved by at most 7.57 um | 39 (22, 17), 3 moved |
| Standard-cell area (area ledger, Liberty sizes) | as small as the function allows | 1.0982 mm2, of which spares 0.0067 | 1.0984 mm2 | 1.0939 / 1.0941 mm2 |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.6% (56.12% with the ECO's full allowance) | 55.6% | 55.6% (56.04%) / 55.6% |
| Die area, outline fixed by utilization | <= 5.2582 mm2 (1.1's outline) | 5.258 mm2 (2892.00 x 1818.18 um) | the same outline | 5.258 mm2 |
| Spare cells (own report) | each type within 300 um of every cell | 62 islands, 434 cells; largest 298.4 um, 95th percentile 225 um | 0 spares changed | 63 islands, 441 cells; largest 292.5 um |
| Static IR drop per rail | 3% | 0.11% | 0.11% | 0.11% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) | the same RTL | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | the same RTL | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 51,972, NUM_LANES = 1 | the base netlist plus the ECO | 52,265 |
| DRC and LVS | clean | sign-off: 0 markers, LVS clean, no antenna | the same | the same |
| Power in the sustained window (typical corner) | 34.0 mW (locked goal) | 32.741 mW | 32.739 mW | 42.932 / 42.935 mW |
| Clock skew, insertion and SRAM lead (own report) | | core_clk skew 0.132 ns, insertion 2.147 ns at slow; SRAM lead 1.161 ns slow, 0.485 ns fast | the tree is frozen | 0.157, 2.170, 1.141, 0.455 ns |

## Releases

| Release | Clean rebuild ran on | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git clone REPOSITORY aoa-1.0 && cd aoa-1.0 && git checkout 284d99c && make signoff` |
| 1.1 | `71a25e3` (layout of `0dec9ed`) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `git clone REPOSITORY aoa-1.1 && cd aoa-1.1 && git checkout 71a25e3 && make signoff` |
| 1.2 | `b486757` (layout of `1ef3dd9`) | the same RTL and outline with 441 spare cells for metal-only changes, and the bench's new tests; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.2 && cd aoa-1.2 && git checkout b486757 && make signoff` |
| 1.3 | `9838b52` and `93e215b` (layout of `8f56b30`) | 25 clock gates in the RTL, 32.74 mW in the sustained window; both revisions signed off in 1.2's outline; views by `make views` | `git clone REPOSITORY aoa-1.3 && cd aoa-1.3 && git checkout 9838b52 && make signoff` |

REPOSITORY is this repository's path or address. An older release is rebuilt
in a clone of its own, because its copy of the limits predates the present
outline goal, and a checkout of it in this working copy would mix the two. Such
a rebuild shows that release's own results: its layout, its sign-off against
the limits as they stood at its commit (the lock check is not applicable, since
the clone stands alone), and its own checks. It does not judge the old release
against the present limits. The rebuilds of 1.2 and 1.3 also compare both
revisions with the recorded base-layer digests, which a metal-only change
relies on. The rebuilds of 1.3 ran with a fixed copy of the locked limits
beside them, so their lock check applied. The commits after `9838b52` change
only the release record and this README.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | the block's SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model (Python) and the Murphi protocol models |
| tests/ | scenario generator and its cases, unit tests, deliberate faults, the mutant survivors' proofs, the gated modules' proofs and the gating trial (tests/proofs), the load-rate probe and the gate comparison (tests/power) |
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
| `make gate-compare`, `make gate-spread` | the clock gates as built against the plan, gate kind by gate kind, from a revision's power ledger, and where each gate stands against its flops |
| `make mutant-proofs`, `make gating-proofs`, `make gating-trial` | the equivalence proofs of the surviving mutants, of each gated module against release 1.2's RTL, and the earlier trial of that proof on one register (outside CI) |
| `make power-ledger-fault`, `make gate-compare-fault`, `make gate-spread-fault`, `make load-rates-fault`, `make mutant-proofs-fault`, `make gating-proofs-fault`, `make gating-trial-fault` | the deliberate faults of these, each of which must fail |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
