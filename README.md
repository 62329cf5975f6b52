# Dinantian-AOA

Dinantian-AOA is the eight-antenna angle-of-arrival cell mapper of the drive-test
scanner's baseband ASIC. It calibrates channel-estimator snapshots, accumulates
each LTE or NR cell's 8x8 covariance in nine SRAM banks, decomposes one cell at a
time with a cyclic complex Jacobi engine and scans 512 manifold vectors (MUSIC)
to send up to three bearings per cell, each with its power. It is built for IHP
SG13G2 as one flat block, `aoa`, with 13 SRAM macros, in two speed grades: 122.88
MHz (release 1.4) and 153.6 MHz (release 1.5, this tree). Each is delivered in
two revisions: the base (engineering stepping) and the production stepping,
made from the routed base by a scripted hold and transition ECO.

![Routed block](doc/images/routed.png)

The picture is the routed base of release 1.5 in its outline (2.89 x 1.82 mm):
covariance banks in the south band, manifold banks and the register port
corridor in the north, snapshot pins on the west edge, and the scan pins in the
openings of the south bank row.

## Status

`make signoff` in this tree builds release 1.5, the 153.6 MHz part (core_clk at
6.510 ns), from the RTL to GDS: the base revision (`aoa_153m6`) and the
production ECO on it (`aoa_eco_153m6`). Release 1.4, the 122.88 MHz part, stays
released and is rebuilt from its own commit (Releases, below). **Both revisions
of release 1.5 give SIGNOFF PASS** in the recorded runs on commit `53b6f07`
(runs, Release 1.5), with 40.72 and 40.73 mW in the sustained window against
the goal of 43.0 mW.

Closed:

- The study of release 1.4's RTL at 6.510 ns, class by class (runs, Release
  1.5, Study), and the RTL changes that followed: retimed selects in the search,
  the calibration, the CORDIC iteration and the Jacobi engine, one-hot lane
  selects, every macro input from a register beside its pins, rpt_ready only
  into registers, and the 512x64 access rule (no access to a 512x64 macro in the
  cycle after another: banks read at r, loader at r+2, write at r+4; the clear
  every second cycle), each in the specification and the model.
- Power: the banks' low adders are isolated from the lanes' product bus, each
  half of the write data loads once an access, and four more kinds of clock
  gate hold the banks' command and address registers and the eigenvector
  store's pin registers. The first base drew 45.26 mW; the recorded base draws
  40.72 mW (runs, Release 1.5, Power).
- The locked bench passes at 6.510 ns on the RTL (Verilator and the four-state
  simulator) and on both netlists; 36 cycles a snapshot, 28,949 cycles a cell at
  the sweep clamp.
- Unit tests, the 14 mutant proofs and the 8 gating proofs pass on the final
  RTL, and every wrong copy fails (14 and 19). The default mutant draw catches
  28 of 30 and 19 of 20 in the control logic; its three survivors are proved
  equivalent.
- The base revision (`aoa_153m6`), laid out in release 1.4's outline with a
  lead for each macro type, buffer trees for both reset releases and the spare
  islands: SIGNOFF PASS with 29 checks (setup +0.150 ns at slow, hold +0.067 ns
  at fast, DRC 0, LVS clean, IR drop 0.17%), utilization 55.52%, and every own
  check passes.
- The production revision (`aoa_eco_153m6`), the ECO on the routed base under
  the production limits: 41 cells added or resized (limit 1,500), 5 moved; no
  pin over 0.9 ns (18 before, worst 0.950 ns); hold +0.047 ns at 60 ps; setup
  +0.146 ns; hold buffers 0.06% of the cell area. SIGNOFF PASS with 30 checks,
  the frozen check included.
- `signoff run --release` passes on both revisions; the hand-off views
  (`make views`) agree with flat timing within 13.6 ps at every corner (`make
  views-check`); and `make signoff` in a clean clone of `90e167b` rebuilt both
  revisions with the recorded figures and layout digests.
- The kit's full deck with its extra rules, outside sign-off, on both GDS: no
  marker from the extra rules, and the same 12,905 markers of 14 rules as
  release 1.4 (the SRAM layout's pin grid and the fill left to the chip). The
  stricter antenna deck finds no marker.

Open, and why:

- The global route of the base leaves 119 tracks of overflow in the bank gaps
  and channel CS, which the detailed router resolves; the channel was not
  widened, since the outline is fixed.
- Seeds 2 to 4 of the mutant draw were not drawn again on the release 1.5 RTL.
  No wrong copy shows that the banks' new address gate needs its write term
  (one ran 30 minutes undecided), none touches the new command gate, and the
  load-rate probe was not run on the new gates (runs, Release 1.5, What was not
  run).
- The report stream now sends at most one word every second cycle (interface
  page, Report stream), a visible change that the bench allows.
- At two and three lanes the accumulation schedule puts accesses to one macro in
  adjacent cycles and is valid only at 122.88 MHz.
- As before: spares plus the ECO's full allowance stand at 56.0002% of the core,
  10 um2 over 56%, and the locked planned cell count misstates the
  specification's 32,000 (both in signoff/pending); sign-off's macro power is an
  estimate; metal fill and the kit's extra DRC rules are left out of sign-off.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.5 on `53b6f07` (runs/signoff.csv), unless the row says
otherwise. Release 1.4's figures are from its recorded runs on `8725463`, at
8.138 ns.

| Target (specification) | 1.5 limit | 1.5 base | 1.5 production | 1.4 base / production |
| --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 6.510 ns (8.138 ns for 1.4) | +0.150 ns | +0.146 ns | +0.740 / +0.740 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.067 ns, both modes | | +0.087 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | +0.047 ns (sign-off at the production limits, before the ECO) | +0.047 ns, both modes | +0.067 ns |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | within 1.2 ns; 18 pins over 0.9 ns, worst 0.950 ns | none over 0.9 ns | none over 0.9 ns (production) |
| Hold buffers | < 10% of cell area after the ECO | 0.06% | 0.06% (none added by the ECO) | 0.07% |
| Cells added or resized by the ECO | <= 1,500 | | 41 (30 added, 11 resized), 5 moved | 0 in 1.4's metal-only change |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.52% (56.0002% with the ECO's full allowance) | 55.53% | 55.64% |
| Die area, outline held by chip integration | <= 5.2582 mm2 | 5.258 mm2 (2892.00 x 1818.18 um) | the same outline | the same outline |
| Spare cells (own report) | each type within 300 um of every cell | 73 islands; largest distance 267.7 um | the same spares | 10 used, 424 free |
| Static IR drop per rail | 3% | 0.17% | 0.17% | 0.11% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 | the same RTL | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,949 at the sweep clamp | the same RTL | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 52,168 (NUM_LANES = 1) | the same RTL | 52,200 |
| DRC and LVS | clean | 0 markers, LVS clean, no antenna | the same | the same |
| Power in the sustained window (typical corner) | 43.0 mW (locked goal; 33.0 mW for 1.4) | 40.72 mW | 40.73 mW | 32.748 / 32.746 mW |
| Clock skew (sign-off) | | 0.194 ns | 0.193 ns | 0.143 / 0.141 ns |

## Releases

| Release | Clean rebuild ran on | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git clone REPOSITORY aoa-1.0 && cd aoa-1.0 && git checkout 284d99c && make signoff` |
| 1.1 | `71a25e3` (layout of `0dec9ed`) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `git clone REPOSITORY aoa-1.1 && cd aoa-1.1 && git checkout 71a25e3 && make signoff` |
| 1.2 | `b486757` (layout of `1ef3dd9`) | the same RTL and outline with 441 spare cells for metal-only changes, and the bench's new tests; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.2 && cd aoa-1.2 && git checkout b486757 && make signoff` |
| 1.3 | `9838b52` and `93e215b` (layout of `8f56b30`) | 25 clock gates in the RTL, 32.74 mW in the sustained window; both revisions signed off in 1.2's outline; views by `make views` | `git clone REPOSITORY aoa-1.3 && cd aoa-1.3 && git checkout 9838b52 && make signoff` |
| 1.4, 122.88 MHz | `f83da0f` and `442b5c2` (recorded runs of `8725463`) | CTRL.cal_hold made in the metal and via layers of both release 1.3 revisions; both signed off against their release 1.3 starts; views by `make calhold-views` | `git clone REPOSITORY aoa-1.4 && cd aoa-1.4 && git checkout 442b5c2 && make signoff` |
| 1.5, 153.6 MHz | `90e167b` (recorded runs of `53b6f07`) | core_clk at 153.6 MHz in 1.4's outline, with retimed selects, macro pin registers, the 512x64 access rule and 40.72 mW in the sustained window; both revisions signed off; views by `make views` | `make signoff` in this tree, or `git clone REPOSITORY aoa-1.5 && cd aoa-1.5 && git checkout 90e167b && make signoff` |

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
the recorded figures, in about an hour. Release 1.4 is the 122.88 MHz part and
stays released; this tree's RTL is release 1.5's, whose schedule and latencies
differ, so the 122.88 MHz part is built only from 1.4's commit. Release 1.5's
clean rebuild of `90e167b` gave SIGNOFF PASS on both revisions with the
recorded figures, and equal layout digests, in 37 minutes.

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
| `make ci` | the landing check: `signoff run signoff/aoa_153m6.toml --only lock,design,bench,coverage,mutants`, the bench in the four-state simulator, the reset check, `make flow-ci` and the scan shift check |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place`, `make final` | the base layout through detailed placement, or through routing, fill and the GDS merge |
| `make eco` | the production-stepping ECO on the routed base, after sign-off times the base at the production limits |
| `make signoff` | release 1.5: the base from the RTL to GDS and its whole sign-off run (`aoa_153m6`) with the project's own checks, the production ECO and its sign-off run (`aoa_eco_153m6`) with its checks, and the layouts' digests |
| `make timing-study` | the endpoints under 0.5 ns at the slow corner with the tree built, before and after the tree stage's repair, by the plan's classes |
| `make spare-report`, `make layout-digest` | the spare cells by type and island, their distances, ties, clocks and chains; the digest of each revision's cells, places and fill against runs/layout_digests.txt |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners, SPEF, SDC), and their check against flat timing |
| `make area-ledger`, `make correlation` | the standard-cell area by class and unit for every stage, and the final layout's timing against the last sign-off run |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make eco-check-faults`, `make views-check-fault`, `make area-ledger-fault`, `make correlation-fault`, `make spare-report-fault`, `make layout-digest-fault`, `make timing-classes-fault` | the deliberate faults that the own checks must catch |
| `make power-ledger` | sign-off's power of a revision by clock-tree class, by unit and by register group (in `make signoff` for both revisions) |
| `make load-rates` | the enable and change rates of the proposed clock gates in the workload's sustained window, on the RTL (outside CI) |
| `make gate-compare`, `make gate-spread` | the clock gates as built against the plan, gate kind by gate kind, from a revision's power ledger, and where each gate stands against its flops |
| `make mutant-proofs`, `make gating-proofs`, `make gating-trial` | the equivalence proofs of the surviving mutants, of each gated module against release 1.2's RTL, and the earlier trial of that proof on one register (outside CI) |
| `make power-ledger-fault`, `make gate-compare-fault`, `make gate-spread-fault`, `make load-rates-fault`, `make mutant-proofs-fault`, `make gating-proofs-fault`, `make gating-trial-fault` | the deliberate faults of these, each of which must fail |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
