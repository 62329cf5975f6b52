Area recovery (release 1.1)
===========================

Release 1.0 signed off with 1.134 mm2 of standard cells, of which about
0.12 mm2 were cells that the layout flow added for repair, scan, hold, ties and
ports. The flow timed with the kit's newer cell Liberty while sign-off reads the
flow platform's, so it repaired paths that sign-off passed. This record covers
the correlation of the flow with sign-off, the area by class before and after,
the smaller outline, and both revisions signed off again. The RTL is unchanged.

Correlation
-----------

Every stage, the ECO, the views and the clock report now read the platform's
cell Liberty, which is sign-off's (the SRAM views of the kit are the same as
sign-off's). Synthesis reads it too, which gives 52,265 cells against 52,566.
The final layout is extracted as sign-off extracts it (``flow/extract.tcl``:
the platform's rules, the LEF's cut resistances, capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one) and timed one mode and corner a
session (``flow/routed_timing.tcl``). ``make correlation`` compares every
endpoint with the sign-off run of the same layout (runs/correlation.txt, on
0dec9ed):

=====  ======  ======  ============  ==============  ==================================================
Mode   Corner  Check   Flow (ns)     Sign-off (ns)   Worst endpoint, sign-off
=====  ======  ======  ============  ==============  ==================================================
func   slow    setup   +0.2354       +0.2365         u_music.projection_im[2][23]/D
func   slow    hold    +0.3142       +0.3143         u_accumulator.u_sched.return_data[2]/SCD
func   fast    setup   +4.8227       +4.8230         u_music.projection_im[2][23]/D
func   fast    hold    +0.0885       +0.0886         u_jacobi.u_cordic.x[23]/SCD
shift  slow    setup   +32.0977      +32.0987        u_music.projection_im[2][23]/D
shift  slow    hold    +0.3143       +0.3143         u_accumulator.u_sched.return_data[2]/SCD
shift  fast    setup   +36.6847      +36.6850        u_music.projection_im[2][23]/D
shift  fast    hold    +0.0885       +0.0886         u_jacobi.u_cordic.x[23]/SCD
=====  ======  ======  ============  ==============  ==================================================

The worst paths between registers and macros agree within 1.1 ps in every
mode and corner. Over all 19,400 such endpoints, up to 839 differ by more
than 5 ps, all but 65 with the flow reading worse, by at most 92 ps. Paths from
and to ports differ by up to 137 ps, always worse in the flow. The cause is the
port budgets: they count from the register nearest the mean clock arrival,
which the constraints' helper chooses in each session, and the router's own
version of the helper picks another register, whose shared clock path gives
less reconvergence credit. The same comparison on the 1.0 layout, before the
change of library, read the worst setup path 0.25 ns and the worst hold path
26 ps worse than sign-off.

Before routing, the flow times on the router's estimates. On the global routes
of the 1.0 layout these read the worst setup and hold paths within 39 ps and
2 ps of sign-off, but single endpoints scatter: at the fast corner, endpoints
with 0.12 to 0.15 ns of estimated hold slack read up to 35 ps too well (99% within
32 ps), and at the slow corner endpoints with 1 to 2 ns of setup slack up to
0.23 ns too well, those with 2 to 3 ns up to 0.72 ns. The margins below come
from these figures.

What changed, by class
----------------------

- Timing repair. Timing-driven placement kept about 5,000 of its own buffers
  (4% of the area, with ideal clocks and no routes); it now keeps none. Setup
  repair runs at placement and on the global routes only where setup fails the
  margin, because asked with every path met it still resized thousands of
  cells. After the clock tree it always runs, since there it sizes every cell
  for slack and area together: left out, the routed base came out about
  10,000 um2 larger. Recovery (``repair_timing -recover_power``) gives back
  slack above 0.8 ns on the global routes, the largest scatter seen there.
  What remains is mostly the kit's fanout limit of 8 (1,138 fanout buffers),
  slew and load repair with 20% of the limit in hand (1,180), and setup repair
  after the tree (2,141 rebuffer and 614 remapped cells).
- Scan enable and test_mode. The scan_en tree is built with the largest buffer
  and each buffer is sized down to the smallest that keeps its loads under
  0.6 ns of slew at the slow corner, on the placement and again on the global
  routes, because the tree builder moves clock gates after stitching. A buffer
  beside the port drives the top of the tree alone. The tree went from 1,372
  cells of buf_4 to buf_16 (21,932 um2) to 1,381 cells, 1,145 of them buf_1
  (10,429 um2). Its worst test enable reads 0.69 ns at the slow corner on
  sign-off's parasitics with the case analysis lifted. test_mode had no
  tree of its own.
- Tie cells. Synthesis drove the SRAM wrappers' BIST inputs through buffer trees
  behind one tielo cell, which the per-load split left whole, and repair then
  gave each of the 1,798 macro pins a tie cell of its own. The buffers behind
  tie cells are now removed first, every tie load (macro pins included) is
  shared by up to eight neighbours within 80 um, and the shared tie cells and
  nets are dont_touch so that repair cannot split them again. Ties went from
  3,887 (28,210 um2) to 1,646 (11,946 um2).
- Hold. Hold is repaired once, on the global routes, with a margin of 40 ps
  above the 40 ps uncertainty, from the 35 ps scatter above; the SRAM inputs
  lost their extra 0.1 ns, since sign-off read at least 0.19 ns of hold at
  every macro input of 1.0. Hold cells went from 2,223 (18,632 um2) to 119
  (871 um2). Base hold at sign-off is +0.076 ns, so the production stepping's
  20 ps more left +0.056 ns and no hold worklist for the ECO.
- Clock tree. The tree builder took 1,732 buffers (29,682 um2) against 1,746
  (27,062 um2) in 1.0, with skew 0.156 ns and insertion 2.105 ns at the slow
  corner and 78 ps of clock-pin slew at typical. The kit's fanout limit of 8
  needs at least 1,176 leaf drivers for 9,402 flops. A trial with buf_4 at
  every leaf gave 1,983 buffers of the same area and was not kept. One change
  was needed: the SRAM clock clusters now span at most 300 um, because a leaf
  in channel CS also drove bank 7 above row S2, whose clock pin came out at
  0.39 ns of slew at the fast corner against its 0.38 ns limit.
- The router's crosstalk cures on nets into macros and ahead of set and reset
  pins are off (tools/router_options.tcl), since no limit asks for them.

Area ledger
-----------

``make area-ledger`` (scripts/area_ledger.py) tables the standard-cell area by
class and by unit for synthesis and every stage that adds cells, from each
stage's netlist. Release 1.0's stages wrote none, so its build (514a54f) got
them from its databases by ``make stage-netlists``. Full tables:
runs/area_ledger_1.0.txt and runs/area_ledger_1.1.txt. Routed base, Liberty
areas:

==============  =================  =================  ============
Class           1.0 (um2)          1.1 (um2)          Change
==============  =================  =================  ============
flops           602,345            599,324            -3,021
logic           384,422            387,885            +3,463
timing repair   47,676 (6,354)     38,809 (5,077)     -8,867
clock tree      27,062 (1,746)     29,682 (1,732)     +2,620
tie             28,210 (3,887)     11,946 (1,646)     -16,264
scan            22,063 (1,380)     10,429 (1,381)     -11,634
hold            18,632 (2,223)     871 (119)          -17,761
port buffers    4,001 (334)        3,591 (334)        -410
total           1,134,410          1,082,536          -51,874 (-4.6%)
==============  =================  =================  ============

Cell counts are in parentheses. By unit the largest drops are the covariance
banks (175,250 to 157,263 um2, most of it hold cells and ties, which carry the
unit of the pin they serve) and the cells without a unit that the layout added
(119,433 to 95,328 um2). Sign-off's own cell area figure is 1.081 mm2 against
1.130 mm2 (it reads the LEF's sizes).

The outline
-----------

The routed base of the first recovered layout took 1.089 mm2. With 1.751 mm2 of
macros and 0.025 mm2 for the ECO's 1,500 cells, the production core at 56% is
2.865 / 0.56 = 5.116 mm2, which at 1.6:1 is 473 rows by 5961 sites
(2861.28 x 1787.94 um), and the die with the 15 um inset is 2892.00 x
1818.18 um, 5.258 mm2 against 5.323 mm2. The floorplan keeps its structure and
every channel width. The center band and the east margin gave up the 7.6 um
and 23.5 um. The final base holds 55.4%, and a full ECO allowance would
take it to 55.9%.

At global routing 18 gcells were over capacity by 21 tracks, all above row S3
at the pins of bank 7 (x 1,100 to 1,200 um, y 700 to 900 um), none in channel
CS or the bank gaps. 1.0 had 38 gcells. Detailed routing closed with no
violation and no antenna fault.

Sign-off
--------

=================================  ===========================  ===========================
Figure                             Base (0dec9ed, recorded)     Production (recorded)
=================================  ===========================  ===========================
verdict                            SIGNOFF PASS                 SIGNOFF PASS
setup, slow                        +0.237 ns                    +0.237 ns
hold, fast                         +0.076 ns (40 ps)            +0.056 ns (60 ps)
core-net transition                0.986 ns worst, 15 pins      none over 0.9 ns
                                   over 0.9 ns
cells from synthesis               52,265                       the base and 43 ECO cells
cell area (sign-off)               1.0810 mm2                   1.0813 mm2
utilization                        55.4%                        55.4%
die                                5.258 mm2                    the same outline
power, sustained workload          25.19 mW                     25.20 mW
IR drop                            0.11%                        0.11%
hold buffers                       119, 0.08%                   119, 0.08%
=================================  ===========================  ===========================

The base's first two sign-off runs failed electrical. The first had 54 scan
enable pins at up to 1.86 ns of slew, where a leaf sized on the placement
drove a clock gate that the tree builder had moved 540 um away. The second had
the SRAM clock pin of bank 7 at 0.39 ns against 0.38 ns at the fast corner.
Both are fixed as described above, and the third run passed. The own checks
(clock report, hold share, floorplan, scan shift, both reset checks and the
deliberate faults) passed.

The ECO before run at the production limits found 15 pins over 0.9 ns on 7
data nets (worst 0.986 ns, u_jacobi.u_radius_gate) and no hold endpoint under
its 20 ps margin. The ECO's worklist by class, from its log::

    eco: slew worklist clock   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist tie     0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist scan    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist reset   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist sram    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist port    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist data   43 nets,   7 over 0.90 ns, worst 0.9860 ns on u_jacobi.u_radius_gate._01_
    eco: hold round 0, 0 endpoints under 0.02 ns

The data class holds the nets over 0.81 ns, the 10% margin below the limit.
The ECO sized 22 drivers, added 21 buffers, moved 7 cells by at most 7.56 um
and rerouted 88 nets (sign-off counts 99, with the nets whose wires the router
moved), 43 cells against 1,500. Its frozen, moves and hold-share checks passed,
and each of their six faults was caught. Before and after, both at the
production limits:

=====================================  ============================  ============================
Figure                                 Base (eco_before)             Production (aoa_eco)
=====================================  ============================  ============================
hold slack at 60 ps, fast, func/shift  +0.0561 / +0.0561 ns          +0.0563 / +0.0563 ns
hold slack at 60 ps, slow, func/shift  +0.2404 / +0.2404 ns          +0.2409 / +0.2409 ns
setup slack at slow, func              +0.2365 ns                    +0.2365 ns
pins over 0.9 ns, each mode            15 (worst 0.986 ns)           0
hold buffers                           119, 871 um2, 0.08%           119, 871 um2, 0.08%
cells added, resized, moved                                          21, 22, 7 (at most 7.56 um)
standard-cell area (sign-off)          1,081,012 um2                 1,081,261 um2
verdict                                electrical fails, slack       SIGNOFF PASS
                                       passes
=====================================  ============================  ============================

Setup fell from +0.920 to +0.237 ns, because recovery and the correlated
repair spend slack that 1.0 left unused. Power rose from 24.75 to 25.19 mW
with 4% more wire.

The kit's decks
---------------

The kit's full deck (``run_drc.py`` with main tables, density and the extra
rules, in three processes) and the stricter antenna deck ran on both final GDS
outside sign-off. Both finished: the base in 1 h 59 min, the production
revision in 1 h 53 min.

========================  =============================================================
Deck                      Result on both GDS
========================  =============================================================
extra rules               no marker
main tables               12,800 metal1_pin_Offgrid, 1,024 for each 512x64 and 64x64
                          macro and 512 for the 256x32 one, which counts them as the
                          kit's SRAM layout (1.0's run of the main rules reported 32 of
                          them in the bit-line driver cell)
density                   M1Fil.h to M5Fil.h, AFil.g, M1.j to M5.j, TM1.c and TM2.c:
                          the fill that is left to the chip
stricter antenna          no marker
========================  =============================================================

The offgrid markers were counted by macro master, not located one by one.

Views and release
-----------------

``signoff run --release`` ran on both configurations of the recorded layouts
(out folders aoa_release11 and aoa_eco_release11) and passed::

    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

``make views`` wrote both revisions' views from the same databases, and
``make views-check`` compared them with flat timing at the three corners::

    views check: base slow_1p08V_125C: setup 432 worst +10.4 ps (reg_addr[4] fall), hold 432 worst +11.5 ps (reg_addr[4] fall), late 198 worst +12.3 ps (reg_rdata[26] fall), early 198 worst +10.4 ps (reg_rdata[4] fall)
    views check: production fast_1p32V_m40C: setup 432 worst +9.7 ps (reg_addr[4] fall), hold 432 worst +10.7 ps (reg_addr[5] fall), late 198 worst +11.1 ps (reg_rdata[18] fall), early 198 worst +9.7 ps (reg_rdata[4] fall)
    views check: PASS (within 20 ps)

The largest difference is 12.3 ps (15.3 ps in 1.0), against the tolerance of
20 ps and the base's smallest port hold slack in sign-off of 76 ps
(snap_data[15], fast). ``make views-check-fault`` failed on the late
rpt_data[3] arc of these views, as it must. The full table is in the
integration notes (Hand-off views).

A clean clone of 71a25e3 (the flow of 0dec9ed and its records) ran ``make
signoff`` in 45 minutes, pinned to eight cores. Both revisions passed, with the
lock check not applicable since the clone stands alone::

    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... synth_cells=52265 die_area_um2=5.2582e+06 cell_area_um2=1.081e+06 power_mw=25.189 setup_slack_ns=0.23651 hold_slack_ns=0.076105
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    figures: ... cell_area_um2=1.0813e+06 power_mw=25.197 setup_slack_ns=0.23651 hold_slack_ns=0.056282 eco_cells=43

Every figure of both report files equals the recorded runs' except the
simulation time, and the own checks passed with every deliberate fault caught.
The rebuilt clock report and hold-share table equal the committed ones.
