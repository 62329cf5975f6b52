Release 1.6: the derivative's study and first layout
====================================================

Release 1.6 is the cost-down derivative at 122.88 MHz (core_clk 8.138 ns): the
covariance store moves to four 1024x64 macros (banks 0 to 3, 8 words a cell)
and one 512x64 macro (bank 4, 4 words a cell), so the block has 9 macros
instead of 13, and the outline shrinks to what 56% utilization then gives. Its
configurations are signoff/aoa_m1k.toml and aoa_eco_m1k.toml with the locked
limits of the derivative. This record holds the synthesis of the derivative's
RTL (645ec6c), the estimate of the banks' power before the layout, the outline,
and the first routed layout of the flow at 0052b24, built in a build folder of
its own with 6 layout threads. No full sign-off run was made.

Synthesis
---------

``make synth`` at 8.138 ns gives 48,689 cells, 8,638 flops and 810,525 um2,
against release 1.5's 52,168 cells, 9,317 flops and 869,209 um2 (runs,
Release 1.5). The banks account for the difference: five bank pipelines in
place of nine, each about as large as before (13,537 um2 against 13,283 um2).
By unit (build/aoa/synth/cells_by_unit.txt, Liberty areas):

==========================  =========  =========  ============  ============  ==========
Unit                        1.5 cells  1.6 cells  1.5 (um2)     1.6 (um2)     difference
==========================  =========  =========  ============  ============  ==========
banks                       5,658 (9)  3,172 (5)  119,543       67,687        -51,856
search                      9,732      9,605      151,805       151,710       -95
Jacobi control              7,279      7,262      105,062       104,818       -244
calibration                 5,913      5,747      98,812        97,378        -1,434
Jacobi matrix               1,951      1,958      79,973        79,996        +23
Jacobi multiplier           5,422      5,316      64,603        64,076        -527
lane                        3,462      3,353      41,185        40,654        -531
sequencer                   1,864      1,775      35,257        33,689        -1,568
CORDIC                      2,113      1,988      25,069        23,897        -1,172
the rest                    14,774     14,513     148,900       146,620       -2,280
total                       52,168     48,689     869,209       810,525       -58,684
==========================  =========  =========  ============  ============  ==========

The area ledger of the first layout (``make area-ledger``, Liberty areas) takes
the synthesis to 1,019,323 um2 of routed standard cells, 25.8% more: scan flops
+129,405 um2, the clock tree 28,132, timing repair 25,091, tie cells 9,841,
scan links 9,683, spares 7,291, port buffers 3,870 and hold buffers 1,016 (139
cells), while repair took 5,518 um2 out of the logic. Release 1.5 grew by
25.3% from its synthesis to its routed base.

Power of the banks
------------------

Sign-off charges a macro's read or write energy at each rising edge of A_CLK,
weighted by the probability of the enable state that the Liberty's ``when``
names, and it takes that probability as the product of the enable pins' duties
in the sustained window. The bank wrappers raise A_MEN on every access, A_REN
on reads and A_WEN on writes, each for one cycle. With snapshots back to back a
1024x64 bank has 8 reads and 8 writes in a frame of 36 cycles and bank 4 has 4
and 4, as each of release 1.5's nine banks had. The loader's reads in the r+2
slots come once a cell and are left out (the read-capture gates open in 22.41%
of cycles in the trial below, against 22.22%). Energies are the Liberty's at the
typical corner.

==============================  ===============  ===============
Term (pJ a cycle)               1024x64, 8 + 8   512x64, 4 + 4
==============================  ===============  ===============
duties MEN, REN, WEN            0.444, 0.222,    0.222, 0.111,
                                0.222            0.111
read, MEN REN !WEN              0.0768 x 91.83   0.0219 x 68.90
                                = 7.05           = 1.51
write, MEN WEN !REN             0.0768 x 110.92  0.0219 x 80.02
                                = 8.52           = 1.76
both, MEN WEN REN               0.0219 x 118.11  0.0027 x 91.42
                                = 2.59           = 0.25
the three states without MEN    0.15             0.09
A_CLK's own, each edge          0.33             0.33
sum                             18.65            3.94
at 122.88 MHz                   2.29 mW          0.48 mW
==============================  ===============  ===============

The data and address pins add about 0.03 mW a bank at 8 accesses a frame and
0.06 mW at 16; on release 1.5's recorded base the sign-off table gives each
512x64 bank 0.62 to 0.66 mW at 153.6 MHz, where these terms give 0.61 mW plus
the pins. So the derivative's five banks come to 4 x (2.29 + 0.06) + (0.48 +
0.03) = 9.9 mW, where release 1.5's nine banks at 122.88 MHz come to 9 x (0.48
+ 0.03) = 4.6 mW. That is 5.3 mW more, not the 1.5 mW that the limits assume
from scaling the banks' power by the access energies, because a bank whose
accesses double gets about four times the probability in every enabled state.
The energy that a 1024x64 bank actually draws in the window is 45.1 pJ a cycle
(5.54 mW), so sign-off's figure is an estimate well under the real draw (41%),
as it already was for the 512x64 banks (24%).

Release 1.5's base at 122.88 MHz would draw about 40.72 x 0.8 = 32.6 mW; with
four bank pipelines fewer (about 0.45 mW) and the banks' 5.3 mW more, the
estimate for the derivative is about 37.4 mW against the goal of 34.0 mW.

The power check on the first routed layout (``signoff run --only power``,
build/signoff/pw_m1k) gives 37.16 mW. The macros take 11.05 mW, the four
1024x64 banks 2.40 to 2.42 mW each and bank 4 0.52 mW (the ledger,
build/aoa/checks/power_ledger/ledger.txt), so the estimate holds to 3% and the
goal is missed by 3.16 mW.

Outline
-------

The outline comes from the synthesis grown as release 1.5 grew, with the ECO's
full allowance, at 56%:

======================================================  ============
Area                                                    um2
======================================================  ============
cells from synthesis                                    810,525
routed, x 1.2532 (release 1.5: 1,089,257 / 869,209)     1,015,717
ECO allowance, 1,500 x 16.33                            24,495
macros (4 x 1024x64, 3 x 512x64, 256x32, 64x64)         1,606,069
sum                                                     2,646,281
core at 56%                                             4,725,501
======================================================  ============

The three macro columns with the 130 um west margin and two 120 um gaps take
2,723.44 um. At 1.6:1 the core would be 2,749.7 um wide and leave 26 um east of
the banks, so the width is held at 5,787 sites (2,777.76 um), which leaves the
54.32 um east margin, and the height follows: 450 rows (1,701.00 um). The core
is 4,724,970 um2 (1.63:1) and the die 2,808.48 x 1,731.24 um (4,862,153 um2),
under the 5,050,000 um2 limit and 7.5% under release 1.5's. The plan, from 1.07
mm2 of routed cells, expected a core of about 4.82 mm2 and a die of about 4.96
mm2; the synthesis came out smaller than that assumption.

The routed layout holds 1,016,360 um2 of cells (LEF areas) and stands at 55.50%
utilization; with the ECO's full allowance it would stand at 56.02%, 941 um2
over 56%. A trial with 451 rows (die 4,872,767 um2) stood at 55.3% (55.81%
with the allowance), but its placement came out differently: setup at
placement -0.42 ns on a lane multiplier path and 2 tracks of global-route
overflow (build/trial_451). This layout keeps 450 rows. The outline was then
fixed at 451 rows with a wider table channel (runs, Release 1.6: the cost-down
derivative, Floorplan and outline).

Floorplan
---------

The plan's floorplan puts banks 0 to 2 in row S1 on the core's south edge,
facing up into channel CS, banks 3 and 4 in row S2 facing down into CS, the
third column of S2 free, the manifold row, corridor, table and pins as in
release 1.5, and the eigenvector store on the east edge of the center band.
Its global route overflowed by 200 tracks in 106 gcells: 107 tracks in the die's
inset east of the store, where the Jacobi engine's nets between its two sides
had their only way past the store, and 26 in channel CS where the buses leave
gap 1. We changed three things, each on the cause that the congestion map and
the placement showed:

- The eigenvector store. The engine sat on both sides of it (1,077 matrix cells
  below and 601 above), and with the center band 150 um lower no height of the
  store left the engine on one side: a 30 um channel east of it took 307 tracks
  of overflow and a store at 70% of the band 155. The store now stands at the
  foot of the third column of row S2, level with the bottom of bank 3 and facing
  up, and the engine fills the column above it and the center band's east end.
  Standard cells and the east buses keep the column above the store.
- Channel CS. The buses from gap 1 to banks 1, 2 and 4 and half of bank 2's
  logic, which the sequencer pulled west, crowded the channel at the mouth of
  gap 1, where the via stacks of the TopMetal1 straps take horizontal tracks;
  the guides crossed that line on Metal3 and Metal5 at 72% of their adjusted
  capacity on average and over it in single gcells. CS is now 172 um, bank 4
  (191 um tall) stands level with the top of bank 3, which makes the channel
  under it 145 um taller, and every macro's pin registers (the A_DOUT capture
  registers and the registers of the enables, address and data) are set beside
  their pins before global placement and held there while the rest spreads.
  Bank 2's logic then sits in its own column.
- The global route. The stage's first route was clean, and the incremental
  updates of repair left one track at the mouth of gap 1; a full route of the
  repaired design leaves none, so the stage ends with one.

========================================================  ===========  ============
Floorplan (global route of the routing stage)             gcells over  tracks over
========================================================  ===========  ============
plan: store on the east edge, CS 150 um                   106          200
store 30 um off the east edge, CS 165 um                  88           327
store at 70% of the center band                           79           155
store at the top of S2's third column, CS 165 um          3            3
the same, pin registers beside their pins, CS 172 um      1            1
bank 4 level with the top, store at the foot (recorded)   0            0
========================================================  ===========  ============

Tried and dropped: a partial blockage of 45% over CS (the placer pushed the
bank logic into the gaps, 12,954 tracks), placement density 0.55 and 0.50
(13 and 11 tracks), a macro halo of 10 um (1), the TopMetal1 straps moved half
a pair pitch (193), the gaps' blockages kept out of CS (2), CS of 180 um (6),
and the router's congestion rounds and critical nets, which changed nothing.
At a few tracks the result moves by as much from one placement to the next.

The first routed layout also had one net, u_reg_core._0924_, that sign-off's
extractor and the clock report read as open, although the router's checker and
sign-off's routing check find its metal whole: four Metal2 wire ends met on a
via. The router draws the same joint for the same cell places, with any seed,
so the detailed routing stage now moves the cell under such a via two sites and
routes its nets again (one net on this layout).

Clock tree
----------

Each macro type has a branch and a lead of its own. The 1024x64's data leaves
7.16 to 7.58 ns after its clock at the slow corner, 7.96 ns with OCV, against
the 7.89 ns that the period less the uncertainty leaves, so its lead carries the
read: 1.3 ns at slow. The 512x64 read leaves by 6.56 ns and needs no lead at
8.138 ns, so bank 4 and the manifold banks take 1.0 ns, which is what their
input hold at the fast corner needs, as the table's 1.0 ns and the store's 1.1
ns do. Each 1024x64 clock pin is held under 0.25 ns of slew at the tree stage
by a sized leaf beside it (none was needed), and the clock report fails a
1024x64 clock slew over 0.35 ns or an A_DOUT load over 34 fF at any corner,
which keeps the Liberty's read under 7.51 ns. Clock report of the recorded
layout (build/aoa/logs/clock_report.log)::

    type   corner  SRAM min  SRAM max  reg mean lead (ns)
    bank1k slow       0.683     0.695     2.117     1.428
    bank1k fast       0.354     0.379     1.015     0.649
    bank512 slow      1.058     1.063     2.117     1.057
    bank512 fast      0.501     0.518     1.015     0.506
    table  slow       1.084     1.084     2.117     1.033
    table  fast       0.470     0.470     1.015     0.545
    eigen  slow       0.965     0.965     2.117     1.152
    eigen  fast       0.477     0.477     1.015     0.537

    1024x64 macro                               corner  slew (ns)  A_DOUT (fF)
    u_accumulator.g_bank[0]...u_macro           slow        0.068          6.7
    u_accumulator.g_bank[1]...u_macro           slow        0.072          6.6
    u_accumulator.g_bank[2]...u_macro           slow        0.076          6.3
    u_accumulator.g_bank[3]...u_macro           slow        0.070          6.4
    clock report: PASS

The 1024x64 lead left the tree stage at 1.386 ns and grew to 1.428 ns once
routed, inside the report's window of 1.1 to 1.5 ns. The new fault of the
clock report (scripts/faults/sram_read_far.tcl in ``make
check-faults-layout``) moves each 1024x64 macro's clock driver and A_DOUT[0]
capture register 600 um away as the smallest buffer and routes them again; the
report fails with its own verdict, for example ``1024x64 clock slew 1.369 ns
at u_accumulator.g_bank[0]...A_CLK at slow is over 0.35 ns`` and ``1024x64
read load 76.4 fF on ...A_DOUT[0] at slow is over 34 fF``.

Figures of the first routed layout
----------------------------------

Setup and hold are the flow's at placement and the tree stage, and sign-off's
once routed (``signoff run --only placement,grid,macros,routing,antenna,
parasitics,slack,clocks,electrical``, build/signoff/st_m1k, all nine checks
pass); the flow's own extraction (``make routed-timing``) gives +0.736 and
+0.084 ns.

=============================================================  =====================
Figure                                                         first m1k layout
=============================================================  =====================
setup at slow, placement (ideal clocks, leads as latencies)    +0.31 ns
setup at slow, tree built, before and after its repair         +0.20, +0.79 ns
endpoints under 0.41 ns, tree built and repaired               9 and 0
global-route overflow                                          0 tracks
detailed route                                                 0 markers
setup at slow, routed (sign-off)                               +0.737 ns
hold at fast, 40 ps (sign-off)                                 +0.083 ns
clock skew (sign-off)                                          0.255 ns
utilization                                                    55.50%
standard-cell area                                             1,016,360 um2
hold buffers                                                   139, 0.10% of cells
spare islands, largest distance                                67, 267.9 um
power in the sustained window                                  37.16 mW (goal 34.0)
die                                                            4,862,153 um2
=============================================================  =====================

The timing study (``make timing-study STUDY_THRESHOLD=1.2``, classes with
``--near 0.41``) finds 9 endpoints under 0.41 ns with the tree built (5 in the
Jacobi matrix and sort, worst +0.174 ns, 3 in the projection sum, 1 in a bank)
and none after the tree stage's repair, where the closest classes are the
calibration multipliers (+0.789 ns), the CORDIC and the Jacobi multiplier
(+0.825 ns). The banks' reads, the 1024x64 macros' among them, keep +1.14 ns.

Checks
------

On the recorded layout: equivalence of the stitched netlist with the RTL
(EQUIVALENT), the early sign-off run (constraints, sdc and exceptions pass), the
floorplan check on the placed and the routed layout, the scan shift check (8
chains), the four-state reset check, the clock report, the hold share, the
spare report and its fault, and ``make check-faults-layout`` with the new fault,
each fault failing with its own verdict. ``make final`` in an empty build
folder after the merge of main (0a3748b) gave the recorded final DEF byte for
byte, in 2 min 14 s on 6 cores.

What was not run, and weaknesses
--------------------------------

* No full sign-off run, no production ECO (``aoa_eco_m1k``), no GDS deck (DRC,
  LVS), no IR drop and no goals check were run; the bench, coverage, mutant and
  gating proofs were not run on this tree.
* The power goal fails by 3.16 mW on the trial, as the estimate foretold.
* Utilization with the ECO's full allowance is 56.02%; the 451-row outline
  needs its own closure.
* The global route's margin is a few tracks: small changes of the placement
  moved its overflow between 0 and 6 tracks.
* The unit tests of the accumulator and the search and the proofs' SRAM models
  still name only the 512x64 macro's model.
