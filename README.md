# Dinantian-AOA

Dinantian-AOA is the eight-antenna angle-of-arrival cell mapper of the drive-test
scanner's baseband ASIC. It calibrates channel-estimator snapshots, accumulates
each LTE or NR cell's 8x8 covariance in SRAM banks, decomposes one cell at a
time with a cyclic complex Jacobi engine and scans 512 manifold vectors (MUSIC)
to send up to three bearings per cell, each with its power. It is built for IHP
SG13G2 as one flat block, `aoa`, in three parts: release 1.4 at 122.88 MHz with
13 SRAM macros, release 1.5 at 153.6 MHz in the same outline, and release 1.6,
a cost-down derivative at 122.88 MHz whose covariance store is four 1024x64
macros and one 512x64 macro, 9 macros in a smaller outline. Release 1.6.1 (this
tree) is release 1.6 with three repairs of rules at its ports. Each is
delivered in two revisions: the base (engineering stepping) and the production
stepping, made from the routed base by a scripted hold and transition ECO.

![Routed block](doc/images/routed.png)

The picture is the routed base of release 1.6.1 in its outline (2.81 x 1.74 mm):
banks 0 to 2 in the south row, bank 3, the shorter bank 4 and the eigenvector
store in the row above it, the table over the second bank column, manifold
banks and the register port corridor in the north, snapshot pins on the west
edge, and the scan pins in the openings of the south bank row.

## Status

`make signoff` in this tree builds release 1.6.1, the derivative (core_clk at
8.138 ns) with its repairs, from the RTL to GDS: the base revision (`aoa_m1k`)
and the production ECO on it (`aoa_eco_m1k`). Releases 1.4, 1.5 and 1.6 are
rebuilt from their own commits (Releases, below). **Release 1.6.1 is not signed
off.** Both revisions give SIGNOFF OPEN in the recorded runs on commit
`503cbce` (runs, Release 1.6.1): every check passes but the power goal, 36.39
mW in the sustained window against 34.0 mW, which stands in signoff/pending with
the three attempts of release 1.6 recorded.

Closed in release 1.6.1 (runs, Release 1.6.1):

- Three rules of the interface page that release 1.6 broke at its ports are
  repaired in the RTL: a COV_I read of an entry above 35 reads 0 also when it
  meets a readout, a CAL_COEF write that lands between a pilot's calibration
  read and its update keeps the host's value, and no cell is granted once the
  write that clears CTRL.enable or manifold_valid is acknowledged, with the walk
  left at that cell. The testbench has a test of each in an existing run; each
  fails on the release 1.6 RTL and passes now. The specification chapters say
  what the RTL does, and the interface page states the behaviours that it left
  open.
- The bench passes at 8.138 ns on the RTL (Verilator and the four-state
  simulator) and on both netlists; 36 cycles a snapshot, 28,949 cycles a cell at
  the sweep clamp. The accumulator's and the Jacobi engine's unit tests pass
  and the accumulator's faults fail.
- The default mutant draw and seeds 2 to 4 clear their bars. Their survivors
  in the repaired logic (four at seeds 2 to 4, one at the default seed) got
  bench steps that catch them, and every other survivor but seed 4's mutant 18
  is the mutation of an existing proof. The 18 mutant proofs pass and their
  wrong copies fail; the gating proofs pass 8 of 8 and 25 wrong copies fail, a
  new one of cov_zero among them.
- The base laid out again from the repaired RTL with release 1.6's flow,
  floorplan and outline (4.873 mm2, limit 5.05 mm2): setup +0.362 ns at slow,
  hold +0.053 ns at fast, no global-route overflow, DRC 0, LVS clean, IR drop
  0.20%, utilization 55.33% (55.85% with the ECO's full allowance). The
  1024x64 clock slews (at most 0.075 ns) and A_DOUT loads (at most 7.2 fF) are
  within 0.35 ns and 34 fF on both revisions.
- The production ECO on it: 30 cells (16 added, 14 resized, limit 1,500), 3
  cells moved by at most 3.36 um, no pin over 0.9 ns (17 before, worst 1.013
  ns), hold +0.033 ns at 60 ps before and after, hold buffers 0.09%. Every check
  but the power goal passes on both revisions, the frozen check included.
- `make views` and `make views-check` on both revisions: within 12.2 ps of flat
  timing at every corner.
- The kit's decks outside sign-off: the stricter antenna deck finds no marker
  on either GDS. The kit's full deck on both GDS finds no marker from the
  extra rules, and its 6,777 markers are release 1.6's, the SRAM layouts'
  Metal1 pin grid and the fill left to the chip.
- `signoff run --release`: every check passes but the power goal on both
  revisions, so both give SIGNOFF FAIL. A clean clone of `8dc5dcd`
  rebuilt both revisions with every recorded figure and both layout digests
  (64 min), and CI passed on a clean clone of `98beb2a`.

Closed in release 1.6 and unchanged (runs, Release 1.6):

- The study: synthesis of the derivative at 8.138 ns, the banks' power by
  sign-off's model before the layout, and the outline against three macro
  columns.
- The bank organization in the specification, the model and the RTL: banks 0
  to 3 on 1024x64 macros with 8 words a cell, bank 4 on a 512x64 with 4; an
  entry map that keeps each bank's reads at least three cycles apart and bank
  4 on every ninth cycle; one lane only, rejected otherwise at elaboration; a
  full post-reset clear of the same length. The Murphi pipeline model passes
  on the map with the banks' read and write-data registers in it, and a broken
  map with reads one cycle apart fails.
- The layout reproduces: no comment moves it, and identical inputs give it
  byte for byte at 2, 3, 4 and 8 threads. The base stages set REVISION
  themselves (runs, Layout reproducibility).

Open, and why:

- Power: 36.387 mW (base) and 36.385 mW (production) in the sustained window,
  2.4 mW over the goal of 34.0 mW. Sign-off's model charges the 1024x64 banks
  about four times a 512x64 bank's power, 5.5 mW more than release 1.5's
  banks, where the goal allowed 1.5 mW; the rest of the logic draws less than
  release 1.4's. Release 1.6's three attempts (macro enables, power recovery,
  the placement and clock tree) brought 0.38 mW. Both revisions are therefore
  SIGNOFF OPEN, and `signoff run --release` cannot pass.
- Seed 4's mutant 18 passes the bench; in release 1.6 only the accumulator
  unit test caught it, and that was not repeated on the repaired RTL.
- The calibration's new flags have no gating proof, and the models do not hold
  the three repaired cases.
- The backpressure run's enable sweep times loads through register reads and
  fails at a register clock of 19.7 ns, which no listed run uses (runs, Release
  1.6.1).
- The global route's margin is a few tracks: placement changes moved it
  between 0 and 6 in release 1.6's trials.
- As before: the locked planned cell count misstates the specification's
  32,000 (signoff/pending); sign-off's macro power is an estimate; metal fill
  and the kit's extra DRC rules are left out of sign-off.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.6.1 on `503cbce` (runs/signoff.csv), unless the row says
otherwise. Release 1.6's are from its recorded runs on `affc0f7`, release 1.5's
from `53b6f07` at 6.510 ns, and release 1.4's from `8725463` at 8.138 ns.

| Target (specification) | 1.6 limit | 1.6.1 base | 1.6.1 production | 1.6 base / production | 1.5 base / production | 1.4 base / production |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.362 ns | +0.362 ns | +0.691 / +0.692 ns | +0.150 / +0.146 ns (6.510 ns) | +0.740 / +0.740 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.053 ns | | +0.047 ns | +0.067 ns | +0.087 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.033 ns (before the ECO) | +0.033 ns | +0.027 / +0.027 ns | +0.047 / +0.047 ns | +0.067 ns |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | within 1.2 ns; 17 pins over 0.9 ns, worst 1.013 ns | none over 0.9 ns | none over 0.9 ns (production) | none over 0.9 ns (production) | none over 0.9 ns (production) |
| Hold buffers | < 10% of cell area after the ECO | 0.09% | 0.09% (none added) | 0.05% | 0.06% | 0.07% |
| Cells added or resized by the ECO | <= 1,500 | | 30 (16 added, 14 resized), 3 moved | 52 | 41 | 0 in 1.4's metal-only change |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.33% (55.85% with the ECO's full allowance) | 55.34% | 55.33% / 55.34% | 55.52% / 55.53% | 55.64% |
| Die area | <= 5.05 mm2 | 4.873 mm2 (2808.48 x 1735.02 um) | the same outline | 4.873 mm2 | 5.258 mm2 | 5.258 mm2 |
| SRAM macros | | 9 (four 1024x64) | 9 | 9 | 13 | 13 |
| 1024x64 clock slew and A_DOUT load (own clock report) | 0.35 ns, 34 fF | at most 0.075 ns, 7.2 fF | the same | 0.071 ns, 6.8 fF | | |
| Global-route overflow | none | 0 | | 0 | 119 tracks | |
| Spare cells (own report) | each type within 300 um of every cell | 67 islands; largest distance 268.7 um | the same spares | 67 islands; 269.6 um | 73 islands; 267.7 um | 10 used, 424 free |
| Static IR drop per rail | 3% | 0.20% | 0.19% | 0.10% | 0.17% | 0.11% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass | pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 | the same RTL | 36 | 36 | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,949 at the sweep clamp | the same RTL | 28,949 | 28,949 | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 48,630 (NUM_LANES = 1) | the same RTL | 48,689 | 52,168 | 52,200 |
| DRC and LVS | clean | 0 markers, LVS clean, no antenna | the same | the same | the same | the same |
| Power in the sustained window (typical corner) | 34.0 mW (locked goal) | **36.387 mW (open)** | **36.385 mW (open)** | 36.606 / 36.611 mW (open) | 40.72 / 40.73 mW (goal 43.0) | 32.748 / 32.746 mW (goal 33.0) |
| Clock skew (sign-off) | | 0.168 ns | 0.169 ns | 0.182 / 0.193 ns | 0.194 / 0.193 ns | 0.143 / 0.141 ns |
| Verdict | SIGNOFF PASS | SIGNOFF OPEN (power) | SIGNOFF OPEN (power) | SIGNOFF OPEN (power) | SIGNOFF PASS | SIGNOFF PASS |

## Releases

| Release | Clean rebuild ran on | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git clone REPOSITORY aoa-1.0 && cd aoa-1.0 && git checkout 284d99c && make signoff` |
| 1.1 | `71a25e3` (layout of `0dec9ed`) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `git clone REPOSITORY aoa-1.1 && cd aoa-1.1 && git checkout 71a25e3 && make signoff` |
| 1.2 | `b486757` (layout of `1ef3dd9`) | the same RTL and outline with 441 spare cells for metal-only changes, and the bench's new tests; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.2 && cd aoa-1.2 && git checkout b486757 && make signoff` |
| 1.3 | `9838b52` and `93e215b` (layout of `8f56b30`) | 25 clock gates in the RTL, 32.74 mW in the sustained window; both revisions signed off in 1.2's outline; views by `make views` | `git clone REPOSITORY aoa-1.3 && cd aoa-1.3 && git checkout 9838b52 && make signoff` |
| 1.4, 122.88 MHz | `f83da0f` and `442b5c2` (recorded runs of `8725463`) | CTRL.cal_hold made in the metal and via layers of both release 1.3 revisions; both signed off against their release 1.3 starts; views by `make calhold-views` | `git clone REPOSITORY aoa-1.4 && cd aoa-1.4 && git checkout 442b5c2 && make signoff` |
| 1.5, 153.6 MHz | `90e167b` (recorded runs of `53b6f07`) | core_clk at 153.6 MHz in 1.4's outline, with retimed selects, macro pin registers, the 512x64 access rule and 40.72 mW in the sustained window; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.5 && cd aoa-1.5 && git checkout 90e167b && make signoff` |
| 1.6, derivative, 122.88 MHz | `342ebb9` (recorded runs of `affc0f7`) | four 1024x64 and one 512x64 covariance macros in an outline of 4.873 mm2, one lane; both revisions SIGNOFF OPEN on the power goal alone (36.61 mW against 34.0 mW), so not signed off; views by `make views` | `git clone REPOSITORY aoa-1.6 && cd aoa-1.6 && git checkout 342ebb9 && make signoff` |
| 1.6.1, repairs, 122.88 MHz | `8dc5dcd` (recorded runs of `503cbce`) | release 1.6 with three interface rules repaired in the RTL and the testbench's tests of them, laid out again in 1.6's outline; both revisions SIGNOFF OPEN on the power goal alone (36.39 mW against 34.0 mW), so not signed off; views by `make views` | `make signoff` in this tree, or `git clone REPOSITORY aoa-1.6.1 && cd aoa-1.6.1 && git checkout 8dc5dcd && make signoff` |

REPOSITORY is this repository's path or address. An older release is rebuilt
in a clone of its own, because its copy of the limits predates the present
goals, and a checkout of it in this working copy would mix the two. Such a
rebuild shows that release's own results: its layout, its sign-off against the
limits as they stood at its commit, and its own checks. It does not judge the
old release against the present limits. The rebuilds of 1.2 and 1.3 also compare
both revisions with the recorded base-layer digests, which a metal-only change
relies on. Release 1.4's `make signoff` rebuilds release 1.3 in build/release13
from its own commit first, and takes both starts from there. Its clean rebuilds
of `f83da0f` and of `442b5c2` gave SIGNOFF PASS on both changed revisions with
the recorded figures, in about an hour. Release 1.4 is the 122.88 MHz part with nine
512x64 banks and stays released; this tree's RTL is release 1.6.1's, whose banks,
schedule and latencies differ, so releases 1.4 and 1.5 are built only from
their own commits. Release 1.5's clean rebuild of `90e167b` gave SIGNOFF PASS on
both revisions with the recorded figures, and equal layout digests, in 37
minutes. Release 1.6's clean rebuild of `342ebb9` is recorded in runs, Release
1.6, Clean rebuild, and release 1.6.1's in runs, Release 1.6.1. Release 1.6's
base and production layouts are not rebuilt by this tree: the repairs changed
the RTL, so its commit is the one to build them from. No ECO or metal-only
patch was written for the repairs.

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
| `make ci` | the landing check: `signoff run signoff/aoa_m1k.toml --only lock,design,bench,coverage,mutants`, the bench in the four-state simulator, the reset check, `make flow-ci` and the scan shift check |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place`, `make final` | the base layout through detailed placement, or through routing, fill and the GDS merge |
| `make eco` | the production-stepping ECO on the routed base, after sign-off times the base at the production limits |
| `make signoff` | release 1.6.1: the base from the RTL to GDS and its whole sign-off run (`aoa_m1k`) with the project's own checks, the production ECO and its sign-off run (`aoa_eco_m1k`) with its checks, and the layouts' digests |
| `make macro-slacks`, `make clock-report` | the worst setup slack of each macro's inputs and read, and the clock arrivals, SRAM leads, 1024x64 clock slews and read loads of the final base (`make eco-clock-report` for the production revision) |
| `make timing-study` | the endpoints under 0.5 ns at the slow corner with the tree built, before and after the tree stage's repair, by the plan's classes |
| `make spare-report`, `make layout-digest` | the spare cells by type and island, their distances, ties, clocks and chains; the digest of each revision's cells, places and fill against runs/layout_digests.txt |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners, SPEF, SDC), and their check against flat timing |
| `make area-ledger`, `make correlation` | the standard-cell area by class and unit for every stage, and the final layout's timing against the last sign-off run |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make check-faults-layout`, `make check-floorplan-fault`, `make macro-slacks-fault`, `make eco-check-faults`, `make views-check-fault`, `make area-ledger-fault`, `make correlation-fault`, `make spare-report-fault`, `make layout-digest-fault`, `make timing-classes-fault` | the deliberate faults that the own checks must catch |
| `make power-ledger` | sign-off's power of a revision by clock-tree class, by unit and by register group (in `make signoff` for both revisions) |
| `make load-rates` | the enable and change rates of the proposed clock gates in the workload's sustained window, on the RTL (outside CI) |
| `make gate-compare`, `make gate-spread` | the clock gates as built against the plan, gate kind by gate kind, from a revision's power ledger, and where each gate stands against its flops |
| `make mutant-proofs`, `make gating-proofs`, `make gating-trial` | the equivalence proofs of the surviving mutants, of each gated module against release 1.2's RTL, and the earlier trial of that proof on one register (outside CI) |
| `make power-ledger-fault`, `make gate-compare-fault`, `make gate-spread-fault`, `make load-rates-fault`, `make mutant-proofs-fault`, `make gating-proofs-fault`, `make gating-trial-fault` | the deliberate faults of these, each of which must fail |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
