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

The picture is the routed base of release 1.4 in its outline (2.89 x 1.82 mm):
covariance banks in the south band, manifold banks and the register port
corridor in the north, snapshot pins on the west edge, and the scan pins in the
openings of the south bank row. Release 1.4 changed only metal and vias, which
the picture does not resolve.

## Status

Release 1.4 adds a register bit, CTRL[2] cal_hold, which holds the calibration
loop (interface page, Calibration). It is made in the metal and via layers of
both release 1.3 revisions, with 10 of the 434 spare cells, and every base layer
and the clock tree stay release 1.3's. Both changed revisions are **signed
off**. The figures come from the recorded runs on commit `8725463` (runs,
Release 1.4), unless a line names another run, and a clean clone of `f83da0f`
gave them again with `make signoff`.

- Starts: `make starts` rebuilds both release 1.3 layouts from that release's
  commit with its own Makefile, the production one by its own ECO, and both
  give release 1.3's base-layer digests.
- Scope: the equivalence checker finds release 1.3 different from the changed
  RTL and equal to it once the bit can never be set; the bit reaches three
  registers (`make calhold-difference`).
- Patch: flow/calhold_patch.tsv moves 28 pins of 10 spares. The stage routes
  the 23 changed nets alone, with every other net held as special wiring, with
  0 DRC and 0 antenna violations, and splices them into the start. Every net
  that a spare now drives stays under 0.9 ns at the slow corner (worst 0.750 ns
  on a 487 um leg).
- Base revision (`aoa_calhold`): SIGNOFF PASS with `--record` (30 checks),
  setup +0.740 ns, hold +0.087 ns at 40 ps, 32.748 mW in the sustained window.
- Production revision (`aoa_eco_calhold`): SIGNOFF PASS with `--record` (30
  checks) under the production limits, setup +0.740 ns, hold +0.067 ns at 60 ps,
  no pin over 0.9 ns, 32.746 mW.
- The frozen check keeps base layers, pins, pin order, outline and clock tree
  of each release 1.3 start with 0 changes, and no cell is added, removed,
  resized or moved. The wiring check finds every other net's wiring unchanged,
  and the mask comparison finds only Metal1 to Metal5 and Via1 to Via4 changed,
  each with its fault caught.
- Equivalence is taken against an incremental synthesis of the changed RTL
  (release 1.3's synthesis with the three registers' cones from the full
  synthesis), which the equivalence checker proves equal to the changed RTL.
  Against the full synthesis, sign-off's check left 38 registers of the search
  undecided.
- The bench tests the bit on RTL and on both final netlists (`+test=calhold`),
  and the accumulator's unit test covers held pilots at one to three lanes.
  Mutant 16's test is now exact, and mutant 101's no longer depends on the
  clocks' phase. Seeds 2 to 4 and the default draw pass their bars on the
  changed RTL. Their survivors are proved equivalent in tests/proofs, but for
  seed 4's mutant 112, which a new step of the limits run now kills, and seed
  3's mutant 14 (below).
- The views of both changed revisions agree with flat timing within 12.7 ps
  (`make calhold-views`), both pass `signoff run --release` (31 checks), the
  stricter antenna deck finds no marker, and the kit's full deck finds the same
  12,905 markers of 14 rules as release 1.3 on both GDS, none of them an extra
  rule: the SRAMs' off-grid pins and the fill left to the chip.

What is open, or not run:

- Hold lost 0.8 ps on the block's worst path (snap_data[72] into the snapshot
  register) in both revisions, to +0.0874 and +0.0674 ns. New wires beside the
  core_clk root net add about 17 fF of coupling to it. The new wires keep the
  layer's spacing from the clock nets, not the tree's double spacing, which was
  not checked.
- The free spares no longer cover 2,800 cells in the middle of the center band
  within 300 um (spare report of the changed revisions).
- Seed 3's mutant 14 moves the post-reset clear by one cycle, which the
  interface page leaves free, so it is neither tested nor proved (runs,
  Mutants). Mutant 101's test still misses with a register clock of 29.5 ns or
  slower.
- A direct equivalence run of a changed layout against the changed RTL gave no
  answer in 30 minutes; the proof goes through the incremental synthesis.
- Spares plus the ECO's full allowance stand at 56.12% of the core, 0.12 point
  over the 56% that the outline is derived from, as in release 1.3. It stands in
  signoff/pending.
- Sign-off's macro power is an estimate that multiplies the enable pins' duties
  as if they were independent (5.63 mW of the window's 32.75 mW).
- The locked limit's planned cell count (64,000) misstates the specification's
  32,000, which stands in signoff/pending.
- Sign-off's DRC treats the SRAM macros as black boxes and leaves out the kit's
  extra rules and metal density above 10,000 cells; the kit's decks run outside
  it. Metal fill is left to the chip. The IR drop figure assumes the chip's
  TopMetal2 straps as the integration notes state them.

## Targets and results

Figures are sign-off's, on extracted parasitics with 5% OCV, from the recorded
runs of release 1.4 on `8725463` (runs/signoff.csv), unless the row says
otherwise. Release 1.3's figures are from its recorded runs on `8f56b30`.
Earlier releases' figures stand in their commits.

| Target (specification) | Limit | 1.4 base | 1.4 production | 1.3 base / production |
| --- | --- | --- | --- | --- |
| Core clock period, setup at slow (1.08 V, 125 C), 250 ps uncertainty | 8.138 ns | +0.740 ns | +0.740 ns | +0.740 / +0.740 ns |
| Hold at fast with 40 ps uncertainty | >= 0 | +0.087 ns, both modes | | +0.088 ns |
| Hold at fast with 60 ps uncertainty | >= 0 after the ECO | | +0.067 ns, both modes | +0.068 ns (production) |
| Core-net transition | 1.2 ns; 0.9 ns after the ECO | within 1.2 ns; new nets at most 0.750 ns | none over 0.9 ns | 0.957 ns worst / none over 0.9 ns |
| Hold buffers | < 10% of cell area after the ECO | 103, 0.07% (none added) | 103, 0.07% | 103, 0.07% |
| Cells added, removed, resized or moved | 0 in a metal-only change; <= 1,500 by the ECO | 0 | 0 (release 1.3's ECO: 28) | 28 by the ECO, 4 moved |
| Standard-cell area (sign-off, LEF sizes) | as small as the function allows | 1.0953 mm2 | 1.0955 mm2 | the same cells |
| Utilization (cells without fill plus macros, over the core) | 56% | 55.6% (56.12% with the ECO's full allowance) | 55.6% | 55.6% |
| Die area, outline fixed by utilization | <= 5.2582 mm2 | 5.258 mm2 (2892.00 x 1818.18 um) | the same outline | the same outline |
| Spare cells (own report) | each type within 300 um of every cell | 10 used, 424 free; the free ones leave 2,800 cells beyond 300 um | the same spares | 434 free; largest 298.4 um |
| Static IR drop per rail | 3% | 0.11% | 0.11% | 0.11% |
| Port budgets: snapshots in 3.3 ns, reports out 4.1 ns, register port 11.3 ns | as specified | sdc and clocks checks pass | sdc and clocks checks pass | pass |
| Snapshot cycles x lanes | <= 36 | 36 x 1 = 36 (testbench run test=workload) | the same RTL | 36 |
| Cycles of one cell's decomposition and search | <= 32,000 | 28,945 at the sweep clamp with a zero threshold | the same RTL | 28,945 |
| Cells from synthesis | about 32,000 (corrected plan about 53,000) | 52,200 (full synthesis of the changed RTL, NUM_LANES = 1) | the same RTL | 51,972 |
| DRC and LVS | clean | sign-off: 0 markers, LVS clean, no antenna | the same | the same |
| Power in the sustained window (typical corner) | 33.0 mW (locked goal) | 32.748 mW | 32.746 mW | 32.741 / 32.739 mW |
| Clock skew (sign-off) | | 0.143 ns | 0.141 ns | the same tree |

## Releases

| Release | Clean rebuild ran on | Contents | Rebuild |
| --- | --- | --- | --- |
| 1.0 | `284d99c` | base and production revisions, both signed off in one outline of 5.323 mm2; views by `make views` | `git clone REPOSITORY aoa-1.0 && cd aoa-1.0 && git checkout 284d99c && make signoff` |
| 1.1 | `71a25e3` (layout of `0dec9ed`) | the same RTL with 4.6% less standard-cell area, both revisions signed off in one outline of 5.258 mm2; views by `make views` | `git clone REPOSITORY aoa-1.1 && cd aoa-1.1 && git checkout 71a25e3 && make signoff` |
| 1.2 | `b486757` (layout of `1ef3dd9`) | the same RTL and outline with 441 spare cells for metal-only changes, and the bench's new tests; both revisions signed off; views by `make views` | `git clone REPOSITORY aoa-1.2 && cd aoa-1.2 && git checkout b486757 && make signoff` |
| 1.3 | `9838b52` and `93e215b` (layout of `8f56b30`) | 25 clock gates in the RTL, 32.74 mW in the sustained window; both revisions signed off in 1.2's outline; views by `make views` | `git clone REPOSITORY aoa-1.3 && cd aoa-1.3 && git checkout 9838b52 && make signoff` |
| 1.4 | `f83da0f` (recorded runs of `8725463`) | CTRL.cal_hold made in the metal and via layers of both release 1.3 revisions; both signed off against their release 1.3 starts; views by `make calhold-views` | `git clone REPOSITORY aoa-1.4 && cd aoa-1.4 && git checkout f83da0f && make signoff` |

REPOSITORY is this repository's path or address. An older release is rebuilt
in a clone of its own, because its copy of the limits predates the present
goals, and a checkout of it in this working copy would mix the two. Such a
rebuild shows that release's own results: its layout, its sign-off against the
limits as they stood at its commit, and its own checks. It does not judge the
old release against the present limits. The rebuilds of 1.2 and 1.3 also compare
both revisions with the recorded base-layer digests, which a metal-only change
relies on. Release 1.4's `make signoff` rebuilds release 1.3 in build/release13
from its own commit first, and takes both starts from there. Its clean rebuild
of `f83da0f` ran with a fixed copy of the locked limits beside it, gave SIGNOFF
PASS on both changed revisions with the recorded figures, and took 57 minutes.
The commits after `f83da0f` change only the release record and this README.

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
| `make ci` | the landing check: `signoff run signoff/aoa_calhold.toml --only lock,design,bench,coverage,mutants`, the bench in the four-state simulator, the reset check, `make flow-ci` and the scan shift check |
| `make flow-ci` | synthesis, layout through detailed placement, equivalence of the stitched netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check |
| `make place`, `make final` | the base layout through detailed placement, or through routing, fill and the GDS merge |
| `make eco` | the production-stepping ECO on the routed base, after sign-off times the base at the production limits |
| `make signoff` | release 1.4: the starts, the change on both, the equivalence runs, each changed revision's whole sign-off run (`aoa_calhold`, `aoa_eco_calhold`) with the project's own checks, the changed nets' timing, the spare report, the base-layer digests, and the wiring and mask comparisons with their faults |
| `make starts` | both release 1.3 layouts rebuilt in build/release13 from release 1.3's commit by its own Makefile, and checked against their digests |
| `make calhold`, `make calhold-synthesis` | the metal-only change on both starts from flow/calhold_patch.tsv, and the incremental synthesis that sign-off compares them with |
| `make calhold-difference`, `make calhold-synthesis-equivalence` | the change's scope by the equivalence checker, and the proof of the incremental synthesis against the changed RTL |
| `make wiring-check`, `make mask-compare`, `make calhold-paths`, `make calhold-spares`, `make calhold-views` | every other net's wiring against the start, the layer-by-layer XOR of the GDS, the changed nets' transitions and slacks, the spares after the change, and the views of both changed revisions |
| `make signoff-layout` | a full layout and sign-off of both revisions from the present RTL, as for a base-layer spin (not part of release 1.4) |
| `make spare-report`, `make layout-digest` | the spare cells by type and island, their distances, ties, clocks and chains; the digest of each revision's cells, places and fill against runs/layout_digests.txt |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners, SPEF, SDC), and their check against flat timing |
| `make area-ledger`, `make correlation` | the standard-cell area by class and unit for every stage, and the final layout's timing against the last sign-off run |
| `make scan-check`, `make xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make check-faults`, `make eco-check-faults`, `make views-check-fault`, `make area-ledger-fault`, `make correlation-fault`, `make spare-report-fault`, `make layout-digest-fault`, `make wiring-check-fault`, `make mask-compare-fault`, `make calhold-difference-fault` | the deliberate faults that the own checks must catch |
| `make power-ledger` | sign-off's power of a revision by clock-tree class, by unit and by register group (in `make signoff` for both revisions) |
| `make load-rates` | the enable and change rates of the proposed clock gates in the workload's sustained window, on the RTL (outside CI) |
| `make gate-compare`, `make gate-spread` | the clock gates as built against the plan, gate kind by gate kind, from a revision's power ledger, and where each gate stands against its flops |
| `make mutant-proofs`, `make gating-proofs`, `make gating-trial` | the equivalence proofs of the surviving mutants, of each gated module against release 1.2's RTL, and the earlier trial of that proof on one register (outside CI) |
| `make power-ledger-fault`, `make gate-compare-fault`, `make gate-spread-fault`, `make load-rates-fault`, `make mutant-proofs-fault`, `make gating-proofs-fault`, `make gating-trial-fault` | the deliberate faults of these, each of which must fail |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`.ci/run` installs what is missing and calls `make ci`. The build folder is
build/, which is not committed.
