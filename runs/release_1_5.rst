Release 1.5: a 153.6 MHz speed grade
====================================

Release 1.5 is the block with core_clk at 153.6 MHz (6.510 ns), five times the
30.72 Msps sample rate, in release 1.4's outline, as a base and a production
revision (signoff/aoa_153m6.toml and aoa_eco_153m6.toml, with the locked limits
of the faster part). The function, the register map and the throughput in core
cycles are release 1.4's. Release 1.4 stays the 122.88 MHz part and is rebuilt
from its own commit. Both revisions give SIGNOFF PASS in the recorded runs on
53b6f07 and with ``--release``, at 40.72 and 40.73 mW against the 43.0 mW goal,
and a clean clone rebuilt them with the same figures.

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

=============================  ============================================================  ====================  ==================================
Class                          Fix                                                           Slack before repair   Synthesis area (um2), trial -> 1.5
=============================  ============================================================  ====================  ==================================
projection sum                 radix-4 digit and one-hot antenna selects decoded a cycle     -0.522 -> -0.097      search 151,692 -> 152,154
                               ahead, a registered accumulator-restart flag, squares
                               without a select
search power                   addend selects decoded a cycle ahead                          -0.139 -> over 0.5    26,822 -> 26,324
calibration multipliers        operand and coefficient selects straight from registers,      -0.559 -> -0.320      98,980 -> 98,733
                               the stage-4 addend chosen a stage early (no 175-endpoint
                               pilot select)
CORDIC iteration and control   matrix read decoded a step ahead, the next a_pq read in the   -0.624 -> +0.219      CORDIC 27,437 -> 25,038;
                               last step before its rotation, d formed over two steps, the                         control 102,828 -> 105,020
                               CORDIC's vectors each with their own copy of the iteration
Jacobi multiplier              no stage (finding 34: a stage costs 560 cycles a cell)        +0.083 (noisy)        64,875 -> 64,935
bank read-modify-write         at one lane the mode applied and the low halves added in      -0.421 -> +0.438      banks 139,789 -> 123,283
                               T+3, the high halves in T+4; only 16 product bits held
lane operand select            one-hot row and column from the sequencer, AND-OR in the      +0.061 -> +0.490      lanes 41,670 -> 41,101
                               lane
report stream                  rpt_ready only into the valid and sent registers; the word    -0.019 -> +1.769      10,002
                               on offer and a parked word (two words)
macro inputs                   every enable, address and data pin of all 13 macros from a    table A_WEN           store 5,985 -> 9,080 (57 pin
                               register beside it, decoded a cycle ahead                     +0.33 -> over 0.5      registers)
reset release                  a buffer tree sized for its fanout (flow)                     recovery +1.01 ->      about 250 buffers
                                                                                              +2.54
=============================  ============================================================  ====================  ==================================

The synthesis of the final RTL gives 52,850 cells and 874,144 um2 (release 1.4:
52,200 and 871,260 um2 at 8.138 ns; trial: 54,711 and 888,512 um2). The split
sum in the banks paid for the rest: it takes 32 flops out of each bank (288 in
all), because at one lane only the product's top eight bits of each part must
wait for T+4. The power change below (0d8baf9) brings it to 52,168 cells and
869,209 um2, the banks 119,543 um2 against 123,283 um2, since each half of the
write data now has one load and no select between two.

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
  carries it, 1.0 ns for the table and 1.1 ns for the eigenvector store, whose
  reads leave in 5.3 ns and whose inputs then keep the most room (0.9 ns gave
  0.40 ns at fast, under the clock report's 0.41 ns floor, and the store's 1.0
  ns gave 0.402 ns on the routed layout once its pin registers were gated).
  Clock report on the recorded base (runs/clock_report.txt)::

      type   corner  SRAM min  SRAM max  reg mean lead (ns)
      bank   slow       1.008     1.071     2.340     1.314
      bank   fast       0.490     0.557     1.071     0.559
      table  slow       1.253     1.253     2.340     1.088
      table  fast       0.539     0.539     1.071     0.531
      eigen  slow       1.158     1.158     2.340     1.182
      eigen  fast       0.557     0.557     1.071     0.513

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
  after the greedy cover, within 8,200 um2 (the plan's LEF headroom), and an
  island in the margin or a gap is kept ten rows inside its band. At 260 and
  250 um, buffers that later stages put in the center band's holes lay up to
  331 um from a spare, and an island on the south band's edge was split across
  two bands. After the power change the tree's root landed on the west edge
  305 um from a spare, and on the next layout a leaf buffer and a calibration
  cell moved into a hole 301 um from one, so the empty places over the center
  band's rows now count in the cover as those of the south band and the
  corridor do: 73 islands (7,947 um2), every cell within 267.7 um of each spare
  type on the recorded base. Spare flops are held at their size through repair
  (one was upsized on a long scan link).
- Tie groups of 160 um saved 4,100 um2 of tie cells but doubled the global
  router's overflow in the bank gaps (1,507 against 370 tracks), so they stay at
  80 um.

Judged at the tree stage, the recorded base met setup at slow before routing
(+0.08 ns after the tree stage's repair, +0.10 ns on the global routes), and the
router's detailed routes gave +0.14 ns. The global route still reports 119
tracks of overflow in 86 gcells, in the bank gaps and channel CS (the first base:
240 in 161; release 1.4: 7); the detailed router resolves them with no
violation, and the routed timing below is sign-off's. The channel was not
widened, since the outline is fixed.

Base sign-off
-------------

``make signoff`` with ``--record`` on 53b6f07 (build/signoff/aoa_153m6):
SIGNOFF PASS with 29 checks::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    figures: ... synth_cells=52168 ... cell_area_um2=1.0893e+06 ... power_mw=40.724 period_ns=6.51
             setup_slack_ns=0.14965 hold_slack_ns=0.066945 ...
    SIGNOFF PASS aoa_153m6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first base run on 3eefac3 passed 28 checks and failed the goals check on
power alone (45.26 mW). The project's own checks pass on the recorded base:
clock report, hold share (0.06%), floorplan (utilization 55.5%), scan shift
through all eight chains (9,390 flops), the four-state reset check on the RTL
and the netlist, the spare report (every cell within 300 um; largest 267.7 um,
and-or), the power ledger, and each check's fault.

======================================  ===================  ===================  ===================
Figure                                  1.4 base (8.138 ns)  1.5 first base       1.5 base (53b6f07)
======================================  ===================  ===================  ===================
setup slack at slow                     +0.740 ns            +0.034 ns            +0.150 ns
hold slack at fast, 40 ps               +0.087 ns            +0.099 ns            +0.067 ns
clock skew (sign-off)                   0.143 ns             0.199 ns             0.194 ns
cells from synthesis                    52,200               53,056               52,168
standard-cell area                      1,095,308 um2        1,097,919 um2        1,089,257 um2
utilization (own report)                55.64%               55.69%               55.52%
IR drop                                 0.11%                0.14%                0.17%
power in the sustained window           32.75 mW             45.26 mW             40.72 mW
bench cycles a cell at the clamp        28,945               28,949               28,949
======================================  ===================  ===================  ===================

Power
-----

The first base run drew 63.39 mW, 25.37 of it in the macros: with A_REN tied
high every write also read, and sign-off's macro model charged a read at every
access. The read enables now come from registers of their own (86b3a1c), and
the macros draw 7.07 mW, release 1.4's 5.63 mW scaled by the clock.

The base then drew 45.26 mW (3eefac3) against the goal of 43.0 mW. By the power
ledger, against release 1.4's window scaled by the clock (40.94 mW), the excess
lay in the ungated flops (+1.1 mW: the macro pin registers of finding 30, 129
of them loading in every cycle), the logic (+1.2 mW), the repair buffers
(+1.0 mW) and the clock tree (+1.0 mW). The banks' logic had gone from 0.37 to
1.38 mW: the split sum had put two 17-bit adders in each of the nine banks
straight on the lanes' product bus, which changes in every cycle, so all 18
adders toggled while one bank in nine used its result.

A second attempt, each half of the write data loaded once an access, gave
44.73 mW on a trial layout and was not merged on its own. The third attempt
(0d8baf9) takes it in with the cause above:

- the low adders see the product through an AND with stage3_valid;
- each half of the write data loads once, the low half and its carries in T+3
  and the high half in T+4 from the read register, which holds the old sum
  until the end of T+4;
- a command gate in each bank holds the stage words, lanes and mode bits
  (open 44% of cycles), an address gate holds sram_addr (22%), and the
  eigenvector store's address and data registers load only for an access and a
  write (37% and 19%).

The recorded base (53b6f07) draws 40.72 mW, 2.28 mW under the goal. By the
ledger (build/aoa/checks/power_ledger/ledger.txt), class by class:

=========================  ===================  ===================  ========
Class (mW)                 base on 3eefac3      base on 53b6f07      change
=========================  ===================  ===================  ========
ungated flops              4.46 (619 flops)     2.44 (376 flops)     -2.03
gated flops                12.41 (8,680)        12.31 (8,941)        -0.11
clock buffers              8.65                 8.33                 -0.33
clock gates                0.45 (145)           0.59 (174)           +0.15
logic                      7.23                 6.65                 -0.58
timing repair              4.48 (5,971 cells)   2.98 (4,959 cells)   -1.49
spares and others          0.50                 0.49                  0.00
macros                     7.07                 6.93                 -0.15
total                      45.26                40.72                -4.53
=========================  ===================  ===================  ========

By unit the banks went from 14.25 to 11.40 mW (their flops 5.46 to 3.61 mW and
their logic 1.38 to 0.62 mW) and the eigenvector store from 2.10 to 1.62 mW.
The repair buffers fell with the adders: the isolated low sums no longer carry
the bus's toggles through the buffers that repair put on the adders' long
carry chains. The clock tree has 29 more gates, with feeds of their own
(gate feeds 1.60 to 1.79 mW), and fewer leaves (2.04 to 1.65 mW). The trial
layout of 0d8baf9 gave 40.63 mW before the store's lead and the spare cover
changed the layout (build/signoff/pw_trial).

Macro inputs and reads by macro (finding 30), worst setup slack at the slow
corner in the functional mode, from the flow's own extraction of the recorded
base (``make routed-timing`` on 53b6f07's layout; sign-off's worst setup slack
over the block is +0.150 ns). Inputs are every enable, address and data pin,
each driven by a register beside it; reads are the capture registers of A_DOUT:

============  ============  ===========
Macro         inputs (ns)   read (ns)
============  ============  ===========
bank 0        +3.127        +0.364
bank 1        +3.682        +0.378
bank 2        +3.327        +0.338
bank 3        +3.282        +0.373
bank 4        +3.700        +0.302
bank 5        +3.345        +0.149
bank 6        +3.024        +0.191
bank 7        +3.909        +0.162
bank 8        +3.116        +0.276
manifold A    +2.585        +0.214
manifold B    +2.899        +0.271
table         +3.282        +1.048
eigenvectors  +3.159        +0.736
============  ============  ===========

At 8.138 ns the manifold enables had +1.53 to +1.81 ns from the search's state
flop through logic; from registers beside the pins they have at least 2.59 ns at
6.510 ns with a 1.4 ns lead. Bank 0's read, +1.224 ns at 8.138 ns in release
1.3, has +0.364 ns; the tightest reads are banks 5 and 7, in rows S2 and S3, and the
manifolds, whose capture registers stand farthest from the pins. The block's
worst setup path is bank 5's read (+0.149 ns by the flow, +0.150 ns by
sign-off).

Production revision
-------------------

``make eco`` ran release 1.4's ECO script unchanged on the routed base: sign-off
first times the base at the production limits (build/signoff/eco_before), and
the script repairs from that run's parasitics. ``make signoff`` with
``--record`` on 53b6f07 (build/signoff/aoa_eco_153m6): SIGNOFF PASS with 30
checks, the frozen check included::

    eco: 30 cells added (0 for hold), 11 resized, 5 moved
    figures: ... power_mw=40.733 period_ns=6.51 setup_slack_ns=0.14641 hold_slack_ns=0.046958 ... eco_cells=41
    SIGNOFF PASS aoa_eco_153m6: 30 passed; not applicable: rebuilt, levels, faults, record

====================================  ==========================  ==========================
Production limits (60 ps, 0.9 ns)     base, before the ECO        production, after the ECO
====================================  ==========================  ==========================
hold slack at fast                    +0.047 ns                   +0.047 ns
pins over 0.9 ns                      18, worst 0.950 ns          none
setup slack at slow                   +0.150 ns                   +0.146 ns
hold buffers, share of cell area      0.06%                       0.06% (none added)
cells added or resized                                            41 (30 added, 11 resized)
cells moved                                                       5, largest 3.84 um
utilization (own report)              55.52%                      55.53%
power in the sustained window         40.72 mW                    40.73 mW
====================================  ==========================  ==========================

The first production run (on 3b495c3, over the first base) made 54 cells
(42 pins over 0.9 ns before, worst 0.948 ns) and failed the power goal alone at
45.27 mW. Its first trial had stopped on a reset tree leaf that stayed over
0.9 ns, which the ECO may not touch, and on the reset gates' test_mode input
(1.16 ns): the trees are now sized again on the global routes and the gates
read test_mode behind its port buffer. Both layouts' digests are recorded in
runs/layout_digests.txt. The own checks of the production revision pass (frozen
cells, moves, hold share, spare report, power ledger) and each check's fault is
caught.

Views
-----

``make views views-check`` wrote both revisions' hand-off views (GDS, netlists,
LEF, Liberty at three corners, SPEF, SDC) from the recorded layouts of 53b6f07
and checked the Liberty models against flat timing of the layouts: every port
arc of both revisions at all three corners agrees within 13.6 ps (reg_ack,
late, base at slow), under the check's 20 ps, and the check's fault (a slow
model with one arc 50 ps late) is caught on rpt_data[3]::

    views check: base slow_1p08V_125C: setup 432 worst +11.1 ps (reg_wdata[26] fall), ...
    views check: production fast_1p32V_m40C: setup 432 worst +10.4 ps (reg_wdata[31] fall), ...
    views check: PASS (within 20 ps)

``signoff run --release`` passed on both revisions of 53b6f07 (out folders
build/signoff/aoa_release15 and aoa_eco_release15), the record check comparing
every figure with runs/signoff.csv::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS aoa_153m6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed
    SIGNOFF PASS aoa_eco_153m6: 31 passed; not applicable: rebuilt, levels, faults

Clean rebuild
-------------

A clean clone of 90e167b, with a fixed copy of the locked limits beside it and
an empty home folder, ran ``make signoff`` in 37 min 22 s with exit 0
(/var/cache/aoa-clean15). It rebuilt the base from the RTL to GDS, made the
production ECO (30 cells added, 11 resized, 5 moved, as recorded), and gave
SIGNOFF PASS on both revisions with 30 and 31 checks. The record check compared
every figure with runs/signoff.csv and passed (21 and 22 items), so setup,
hold, power (40.724 and 40.733 mW), area and the counts are those of the
recorded runs. Both layouts' digests equal the recorded ones, and every own
check and fault passed. The commits after 90e167b change only records, the
README and the gating proofs' files under tests/.

The kit's decks
---------------

The stricter copy of the kit's antenna deck (the diode term taken out where a
diode is larger than 0.16 um2, as the sign-off notes give it) ran on both
recorded GDS files in KLayout (build/decks15, base SHA-256 11f5f57f, production
4564678688): 31 rule categories, no marker on either (18 and 22 minutes on one
core). The earlier count of 32 took in the cell's name.

The kit's full deck (``run_drc.py`` with main tables, density and the extra
rules, in two processes) ran on the same two GDS files beside the other runs:

========================  ================================================================
Deck                      Result on both GDS (base 2 h 5 min, production 2 h 0 min)
========================  ================================================================
stricter antenna          no marker
extra rules               no marker (maximum rule set: 0 errors)
main tables               12,800 metal1_pin_Offgrid, inside the kit's SRAM layout, as in
                          releases 1.1 to 1.4
density                   AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c, 105
                          markers: the fill that is left to the chip
========================  ================================================================

Each full report holds 12,905 markers of the same 14 rules as release 1.4's,
with the same count for every rule. The markers were counted by rule and
compared with release 1.4's counts, not located one by one.

CI (``.ci/run`` on a clean clone of 449b877, with no home folder set) passed in
6 min 43 s. The commits after 449b877 change only this record.

Proofs after the power change
-----------------------------

The gating proofs were carried to the new gates (173cb2e). The accumulator's
reference now has the split write data, the isolated low adders and the stage-4
mode registers, and keeps the low and high write gates as the RTL has them, so
the two copies differ in the command, address and read gates alone. The banks'
read registers, left unpaired while A_REN was tied high, are compared again.
The eigenvector store's address and data registers are don't-cares read only
for an access and a write, and the miter now compares a macro data input
driven by a don't-care register only in writes, since the macro ignores it in a
read. Two wrong copies were added: the bank's address gate without clear_valid
fails on bank 0's A_ADDR at step 6, and the store's data gate tied closed fails
on A_DIN at step 7.

=========================================  =====================================================
Target                                     Result
=========================================  =====================================================
``make gating-proofs``                     8 of 8 pass (build/gp15; the accumulator 209 s by pdr)
``make gating-proofs-fault``               19 of 19 wrong copies fail, each on the register it names
``make mutant-proofs``                     14 of 14 pass (build/mp15, four jobs)
``make mutant-proofs-fault``               14 of 14 wrong copies fail
=========================================  =====================================================

The wrong copy read_held_no_capture now fails first on the read register itself
(bank 1's at step 1057, 27 minutes on main, 42 minutes on a busier machine), so
the accumulator's time limit is 90 minutes.

What was not run, and weaknesses
--------------------------------

* No wrong copy shows that the bank's address gate needs write_due. One
  without it ran 30 minutes under pdr without a counterexample and was dropped;
  a write would take the address of a read command that came between the
  accumulation's read and its write. No wrong copy touches the command gate.
* The load-rate probe (``make load-rates``) was not run again: its gate list
  gained the store's two gates, but it compares them with a ledger from before
  the gates, and its bank entries still name release 1.3's stage registers.
* The gating proofs start from reset and do not cover a core reset in mid-run,
  for which the locked bench's reset runs stand in.
* Seeds 2 to 4 of the mutant draw were not drawn again on the release 1.5 RTL.
* The global route leaves 119 tracks of overflow that the detailed router
  resolves.
* At two and three lanes the accumulation schedule is release 1.4's and valid
  only at 122.88 MHz.
* Two layouts whose inputs differed, as far as we know, only in a comment of
  flow/settings.tcl came out different (the banks' lead 1.410 against 1.314 ns
  at slow). Identical inputs reproduce the layout exactly (the clean rebuild),
  but a change of any byte of a stage's inputs can move the result by that
  much, so the figures hold for the committed files alone. The cause was not
  looked into.
