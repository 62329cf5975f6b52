Release 1.5: a 153.6 MHz speed grade
====================================

Release 1.5 is the block with core_clk at 153.6 MHz (6.510 ns), five times the
30.72 Msps sample rate, in release 1.4's outline, as a base and a production
revision (signoff/aoa_153m6.toml and aoa_eco_153m6.toml, with the locked limits
of the faster part). The function, the register map and the throughput in core
cycles are release 1.4's. Release 1.4 stays the 122.88 MHz part and is rebuilt
from its own commit.

Study
-----

Before any RTL change, release 1.4's RTL was synthesized at 6.510 ns and laid
out in the outline with release 1.4's flow: scan flops, clock gates, spare
islands, the early SRAM branch and the tree stage's repair, then routed (trial
build on ``d735adb`` with the constraints at 6.510 ns). The endpoints under
0.5 ns at the slow corner were listed with the tree built, before and after the
tree stage's repair (``make timing-study``, flow/timing_study.tcl) and sorted
into the plan's classes by scripts/timing_classes.py.

Synthesis at the faster clock gave 54,711 cells and 888,512 um2 against 52,200
cells and 871,260 um2 at 8.138 ns. The 17,252 um2 went where the plan expects
the long paths:

========================  ==============  ==============  ==========
Unit                      8.138 ns (um2)  6.510 ns (um2)  difference
========================  ==============  ==============  ==========
banks (9)                 134,899         139,789         +4,890
CORDIC                    24,085          27,437          +3,352
search                    149,459         151,692         +2,233
Jacobi control            100,888         102,828         +1,940
calibration               97,711          98,980          +1,269
Jacobi multiplier         63,729          64,875          +1,146
search power              25,794          26,822          +1,028
lanes                     40,870          41,670          +800
the rest                  233,825         235,429         +1,604
total                     871,260         888,512         +17,252
========================  ==============  ==============  ==========

With the tree built and before repair, 120 endpoints failed at the slow corner
(worst -0.624 ns). The tree stage's repair mended all of them (worst +0.101 ns),
and the routed trial met setup by the router's estimate (+0.01 ns, hold +0.09
ns, no DRC). By class (fail: under 0 ns; < 0.33: under 5% of the period)::

    class                                  built: fail < 0.33   worst        repaired: fail < 0.33   worst
    reset release                                    0      0       -                     0      0       -
    macro inputs                                     0      2  +0.272                     0      1  +0.307
    macro reads                                      0    704  +0.191                     0    704  +0.197
    projection sum                                  41     97  -0.522                     0     10  +0.244
    search power and peaks                           7     32  -0.139                     0      6  +0.206
    calibration multipliers                         12    171  -0.559                     0      6  +0.193
    CORDIC iteration and control                    26     60  -0.624                     0     12  +0.101
    Jacobi multiplier                                0     19  +0.083                     0      1  +0.323
    Jacobi matrix and sort                          21    349  -0.137                     0      7  +0.205
    bank read-modify-write                          12     60  -0.421                     0      0  +0.414
    lane operand select                              0     17  +0.061                     0      2  +0.255
    sequencer                                        0      0  +0.428                     0      0       -
    report stream                                    1     10  -0.019                     0      0       -
    register core                                    0     12  +0.027                     0      0  +0.384
    built: 2201 endpoints read, 120 under 0 ns, worst -0.624 ns
    repaired: 867 endpoints read, 0 under 0 ns, worst +0.101 ns

So synthesis and repair reach the period with the present RTL, but at the
price of area. The routed trial stood at 56.02% utilization (cells 1,114,593
um2, macros 1,751,104 um2, core 5,115,797 um2), over the 56% that the base may
take, before any of the changes that the faster part needs for reasons that
timing does not show (the 512x64 macro's cycle, the macro inputs, the reset
tree). The fixes below are therefore chosen to take logic out of the long paths
rather than to add stages, so that synthesis can give back the area it spent
on them.

Each class and its fix, with the cost estimated before the RTL was written
(one scan flop is 63.5 um2 once placed):

===========================  =========================================================  ==============  =====================
Class                        Fix                                                        Area estimate   Cycles
===========================  =========================================================  ==============  =====================
projection sum               element selects decoded a cycle ahead into registers       < 2,500 um2     0 to 1 a vector pass
calibration multipliers      step-dependent operand selects decoded a cycle ahead,      < 1,500 um2     none (inside frame 0)
                             the coefficient gates' enable from a register
CORDIC iteration, control    selects, shifts and skip decoded a cycle ahead; the        < 2,000 um2     none (one cycle an
                             iteration stays one cycle                                                  iteration kept)
Jacobi multiplier            no stage: +0.083 ns before repair, and a stage costs 2     0               0 (560 a cell at the
                             cycles a rotation and moves the column writes                              clamp if staged)
bank read-modify-write       the mode select registered a cycle earlier, in the extra   about 1,700     none: D = 4 comes
                             cycle of D = 4; no 64-bit stage                            um2 (27 flops)  from the access rule
lane operand select          select decoded a cycle earlier in the sequencer            < 500 um2       none
report stream                rpt_ready into a flop behind a skid buffer of two words;   0 to 4,100 um2  none at the port
                             the report count from a flop                               (at most one
                                                                                        word more)
reset release                a buffer tree sized for its fanout (flow, finding 32)      clock-tree      none
                                                                                        buffers
macro inputs                 every enable, address and data input from a flop beside    < 3,000 um2     a cycle of decode,
                             its pins (finding 30)                                                      inside each schedule
macro reads                  lead by macro type; bank 0 by placement                    0               none
512x64 access rule           read r, loader or register port r+2, write r+4 (D = 4);    small           clear about 1,000
                             the clear every second cycle (finding 31)                                  cycles instead of 512
===========================  =========================================================  ==============  =====================

The reset release and the report stream pass in the trial, but both are
changed as the review asks: the release was built by repair as a chain of up to
16 small buffers, and the report stream's ready had 0.019 ns to spare before
repair with the same port budget.

Specification, model and RTL
----------------------------

Each class was fixed in the RTL with a retimed select where one served. The
slacks are before the tree stage's repair at the slow corner (``make
timing-study`` on each unit's build); they move by up to 0.3 ns from one
placement to the next on logic that did not change, so only large moves count.
Areas are the synthesis at 6.510 ns (build/aoa/synth/cells_by_unit.txt).

=============================  ============================================================  ==================  ==================================
Class                          Fix                                                           Slack before repair  Synthesis area (um2), trial -> 1.5
=============================  ============================================================  ==================  ==================================
projection sum                 radix-4 digit and one-hot antenna selects decoded a cycle     -0.522 -> -0.097    search 151,692 -> 152,154
                               ahead, a registered accumulator-restart flag, squares
                               without a select
search power                   addend selects decoded a cycle ahead                          -0.139 -> over 0.5  26,822 -> 26,324
calibration multipliers        operand and coefficient selects straight from registers,      -0.559 -> -0.320    98,980 -> 98,733
                               the stage-4 addend chosen a stage early (no 175-endpoint
                               pilot select)
CORDIC iteration and control   matrix read decoded a step ahead, the next a_pq read in the   -0.624 -> +0.219    CORDIC 27,437 -> 25,038;
                               last step before its rotation, d formed over two steps, the                       control 102,828 -> 105,020
                               CORDIC's vectors each with their own copy of the iteration
Jacobi multiplier              no stage (finding 34: a stage costs 560 cycles a cell)        +0.083 (noisy)      64,875 -> 64,935
bank read-modify-write         at one lane the mode applied and the low halves added in      -0.421 -> +0.438    banks 139,789 -> 123,283
                               T+3, the high halves in T+4; only 16 product bits held
lane operand select            one-hot row and column from the sequencer, AND-OR in the     +0.061 -> +0.490    lanes 41,670 -> 41,101
                               lane
report stream                  rpt_ready only into the valid and sent registers; the word    -0.019 -> +1.769    10,002
                               on offer and a parked word (two words)
macro inputs                   every enable, address and data pin of all 13 macros from a   table A_WEN          store 5,985 -> 9,080 (57 pin
                               register beside it, decoded a cycle ahead                     +0.33 -> over 0.5    registers)
reset release                  a buffer tree sized for its fanout (flow)                     recovery +1.01 ->    about 250 buffers
                                                                                              +2.54
=============================  ============================================================  ==================  ==================================

The synthesis of the final RTL gives 52,850 cells and 874,144 um2 (release 1.4:
52,200 and 871,260 um2 at 8.138 ns; trial: 54,711 and 888,512 um2). The split
sum in the banks paid for the rest: it takes 32 flops out of each bank (288 in
all), because at one lane only the product's top eight bits of each part must
wait for T+4.

The 512x64 macro's access rule (finding 31) changed the accumulation schedule
at one lane: each bank is read at r, served to the loader or the register port
at r+2 and written at r+4 (D = 4). The banks take each slot a cycle before the
lanes, so the loader's reads, the return bus and the register port's timing
are as before. The post-reset clear writes every second cycle and takes 1,016
cycles to snap_ready (516 before; the bench allows 1,024); the frame starts
while the last clear writes are in flight, and the specification shows that no
access of any kind reaches a bank before them. The search's manifold schedule
decides nothing while either manifold macro holds an access and no register
port write at phase 6 of a window. An assertion in the 512x64 wrapper fires on
any access in the cycle after another, on all 11 instances, in every
simulation. The eigenvector store's reads moved to odd steps and its writes to
even ones, and an assertion fires on a read and a write requested in one cycle.
The reference model checks the bank schedule at D = 4, and the Murphi pipeline
model at one lane checks that no bank is accessed in consecutive cycles, with a
broken variant (the loader back at r+1) that fails.

Cycle costs: the Jacobi engine's scaling takes one cycle more (76), a report
word one or two cycles more in the search, and the report stream now sends at
most one word every second cycle (interface page, Report stream). The bench's
cell figure is 28,949 cycles at the sweep clamp (28,945 in release 1.4), and a
snapshot still takes 36 cycles.

Verification on the new RTL:

- The locked bench passes at 6.510 ns in Verilator (16 of 16 items) and in the
  four-state simulator (12 runs).
- Unit tests: accumulator 65,348 checks at one to three lanes, Jacobi 26 of 26,
  search 11 of 11; each unit's injected fault fails.
- Mutant proofs: the 13 of release 1.4 pass on the new RTL with their patches
  regenerated for the same mutations, and each wrong copy fails.
- Gating proofs: every module's proof passes against release 1.2's RTL with the
  same retiming given to the reference (per-module reference patches), and every
  wrong copy fails (runs below).
- Default mutant draw on the new RTL with the locked bench
  (build/signoff/m15_default): 28 of 30 and 19 of 20 in the control logic (bars
  26 and 14); coverage 98.9% of lines and 97.8% of branches. Survivors 13 and 27
  are the mutations that entry_col_row6_bit17 and music_cell_cycles_busy prove
  equivalent. Survivor 99 (the Jacobi engine's left shift loaded in every step)
  is proved equivalent by the new proof jacobi_shift_left_open (k-induction,
  11 s), whose wrong copy (the shift taken at step 4) fails.

Layout of the base
------------------

The outline, the macro rows, the pins and the power grid are release 1.4's. What
changed in the flow, each found on the layout:

- Macro leads by type. Each macro type has an early branch of its own from the
  core_clk port, with pads at its root until its lead is within 0.1 ns of its
  target: 1.4 ns at slow for the 512x64 banks and manifold macros, whose read
  carries it, and 1.0 ns for the table and the eigenvector store, whose reads
  leave in 5.3 ns and whose inputs then keep the most room (0.9 ns gave 0.40 ns
  at fast, under the clock report's 0.41 ns floor). Clock report on the routed
  base (runs/clock_report.txt)::

      type   corner  SRAM min  SRAM max  reg mean lead (ns)
      bank   slow       0.951     0.982     2.350     1.386
      bank   fast       0.456     0.509     1.085     0.597
      table  slow       1.284     1.284     2.350     1.066
      table  fast       0.554     0.554     1.085     0.532
      eigen  slow       1.337     1.337     2.350     1.013
      eigen  fast       0.622     0.622     1.085     0.463

- Leads as ideal latencies before the tree. With ideal clocks every macro read
  was 0.8 ns short at 6.510 ns, and the placement stage's repair strung 2,452
  rebuffer cells along the reads, which the tree then mends anyway. Each macro
  clock pin now takes its type's lead as an ideal latency in the placement
  stages, and that repair adds none.
- The reset release trees (finding 32). The synchronizer's output cone is
  replaced by one gate of each polarity and a buffer tree of eight loads a
  buffer (about 250 buffers on core_clk), sized on the placement and again on
  the global routes, with no register stage. Recovery at slow went from +1.01
  to +2.54 ns on the trial placement, and the production ECO no longer finds a
  reset leaf over 0.9 ns (the first production trial had one, and the new gates
  first read test_mode on the 1.16 ns wire from the port).
- Spare cells. The islands now cover at 240 um, with redundant islands dropped
  after the greedy cover, within 8,200 um2 (73 islands, 6,888 um2 by the
  Liberty; the plan's LEF headroom of 8,236 um2), and an island in the margin or
  a gap is kept ten rows inside its band. At 260 and 250 um, buffers that later
  stages put in the center band's holes lay up to 331 um from a spare, and an
  island on the south band's edge was split across two bands. Spare flops are
  held at their size through repair (one was upsized on a long scan link).
- Tie groups of 160 um saved 4,100 um2 of tie cells but doubled the global
  router's overflow in the bank gaps (1,507 against 370 tracks), so they stay at
  80 um.

Judged at the tree stage, the base met setup at slow before routing, and the
router's detailed routes gave +0.06 ns. The global route still reports 240
tracks of overflow in 161 gcells, in the bank gaps and channel CS (release 1.4:
7); the detailed router resolves them with no violation, and the routed timing
below is sign-off's. The channel was not widened, since the outline is fixed.

Base sign-off
-------------

``make signoff-base`` with ``--record`` on 3eefac3 (build/signoff/aoa_153m6):
28 checks pass and the goals check fails on power alone::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  goals        3 of 4 items passed
    SIGNOFF FAIL aoa_153m6 (not signed off): 28 passed; failed: goals

The project's own checks pass: clock report, hold share (0.11%), floorplan
(utilization 55.7%), scan shift through all eight chains (9,372 flops), the
four-state reset check on the RTL and the netlist, the spare report (every cell
within 300 um; largest 292.8 um, nand), the power ledger, and each check's fault.

======================================  ===================  ===================
Figure                                  1.4 base (8.138 ns)  1.5 base (6.510 ns)
======================================  ===================  ===================
setup slack at slow                     +0.740 ns            +0.034 ns
hold slack at fast, 40 ps               +0.087 ns            +0.099 ns
clock skew (sign-off)                   0.143 ns             0.199 ns
cells from synthesis                    52,200               53,056
standard-cell area                      1,095,308 um2        1,097,919 um2
utilization                             55.64%               55.69%
IR drop                                 0.11%                0.14%
power in the sustained window           32.75 mW             45.26 mW
bench cycles a cell at the clamp        28,945               28,949
======================================  ===================  ===================

Power
-----

The first base run drew 63.39 mW, 25.37 of it in the macros: with A_REN tied
high every write also read, and sign-off's macro model charged a read at every
access. The read enables now come from registers of their own (86b3a1c), and
the macros draw 7.07 mW, release 1.4's 5.63 mW scaled by the clock.

The base then draws 45.26 mW against the goal of 43.0 mW. By the power ledger
(build/aoa/checks/power_ledger), against release 1.4's window scaled by the
clock (40.94 mW), the excess lies in:

- the banks' write data registers (1.78 mW), which load twice an access since
  the sum was split over two cycles (+1.3 mW against 1.4's single load);
- the clock tree (+1.0 mW) and the repair buffers that the faster timing added
  (+1.0 mW);
- the eigenvector store's 48 ungated data pin registers (0.40 mW).

The goal stands in signoff/pending. A second attempt was tried on a branch and
not merged: each half of the write data loaded once an access from a gate of its
own (the low halves in T+3, the high halves in T+4 from the read register,
which holds the old sum until the end of T+4). The bench and the accumulator's
unit test pass on it, and a trial layout with ``signoff run --only
power,slack,electrical`` gave 44.73 mW, setup +0.043 ns and hold +0.070 ns: 0.53
mW less, still 1.7 mW over the goal, and its gating proof was not redone. The
remaining candidates are the eigenvector store's pin registers behind a gate on
the access request (0.40 mW), the clock tree's share, and the repair buffers
that the faster timing added.

Macro inputs and reads by macro (finding 30), worst setup slack at the slow
corner in the functional mode, from the flow's own extraction of the recorded
base (``make routed-timing``; sign-off's worst setup slack over the block is
+0.034 ns). Inputs are every enable, address and data pin, each driven by a
register beside it; reads are the capture registers of A_DOUT:

===========  ============  ===========
Macro        inputs (ns)   read (ns)
===========  ============  ===========
bank 0       +3.038        +0.406
bank 1       +3.687        +0.404
bank 2       +2.679        +0.341
bank 3       +3.076        +0.126
bank 4       +3.758        +0.446
bank 5       +3.019        +0.321
bank 6       +2.865        +0.081
bank 7       +3.745        +0.361
bank 8       +2.664        +0.153
manifold A   +3.040        +0.398
manifold B   +2.960        +0.394
table        +3.347        +1.516
eigenvectors +4.065        +0.688
===========  ============  ===========

At 8.138 ns the manifold enables had +1.53 to +1.81 ns from the search's state
flop through logic; from registers beside the pins they have about 3 ns at
6.510 ns with a 1.4 ns lead. Bank 0's read, +1.224 ns at 8.138 ns in release
1.3, now has +0.406 ns; the tightest reads are banks 6 and 3, in rows S3 and S2,
whose capture registers stand farthest from the pins.

Production revision
-------------------

``make eco`` ran release 1.4's ECO script unchanged on the routed base: sign-off
first times the base at the production limits (build/signoff/eco_before), and
the script repairs from that run's parasitics. ``make eco-signoff`` with
``--record`` on 3b495c3 (build/signoff/aoa_eco_153m6): 29 checks pass, the
frozen check included, and the goals check fails on power alone (45.27 mW).

====================================  ==========================  ==========================
Production limits (60 ps, 0.9 ns)     base, before the ECO        production, after the ECO
====================================  ==========================  ==========================
hold slack at fast                    +0.079 ns                   +0.080 ns
pins over 0.9 ns                      42, worst 0.948 ns          none
setup slack at slow                   +0.034 ns                   +0.034 ns
hold buffers, share of cell area      0.11%                       0.11% (none added)
cells added or resized                                            54 (23 added, 31 resized)
cells moved                                                       15, within 20 um
====================================  ==========================  ==========================

The first ECO trial stopped on a reset tree leaf that stayed over 0.9 ns, which
the ECO may not touch, and on the reset gates' test_mode input (1.16 ns): the
trees are now sized again on the global routes and the gates read test_mode
behind its port buffer. Both layouts' digests are recorded in
runs/layout_digests.txt. The own checks of the production revision pass (frozen
cells, moves, hold share, spare report, power ledger) and each check's fault is
caught.

Views
-----

``make views views-check`` wrote both revisions' hand-off views (GDS, netlists,
LEF, Liberty at three corners, SPEF, SDC) from the recorded layouts and checked
the Liberty models against flat timing of the layouts: every port arc of both
revisions at all three corners agrees within 12.5 ps (reg_rdata[15], late, at
slow), under the check's 20 ps::

    views check: base slow_1p08V_125C: setup 432 worst +10.5 ps (reg_wdata[20] fall), ...
    views check: production fast_1p32V_m40C: setup 432 worst +9.9 ps (reg_wdata[20] fall), ...
    views check: PASS (within 20 ps)

The stricter copy of the kit's antenna deck (the diode term taken out where a
diode is larger than 0.16 um2, as the sign-off notes give it) ran on both
recorded GDS files (base and production) in KLayout: 32 rule categories, no
marker on either (build/decks15/antenna_base.lyrdb, antenna_production.lyrdb).

Not run yet
-----------

The kit's full deck with its extra rules on both GDS, ``signoff run
--release``, and a clean-clone ``make signoff`` were not run for release 1.5.
The release run would fail while the power goal is open. Seeds 2 to 4 were not drawn
again. The accumulator's gating proof leaves the banks' read registers and
carries unpaired and checks them through what reads them; with the read enables
from registers they could now be paired, which a trial in a scratch copy showed
(66 s), but one wrong copy then fails on another register than the one it names.
