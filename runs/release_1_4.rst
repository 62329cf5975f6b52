Release 1.4: CTRL.cal_hold as a metal-only change
=================================================

Release 1.4 adds one register bit, CTRL[2] cal_hold, which holds the
calibration loop (interface page, Calibration). It is made in the metal and via
layers of both release 1.3 revisions with the spare cells that release 1.2
placed, as the plan's section on a functional metal-only change describes.
Every base layer of both revisions is release 1.3's, and so is the clock tree.

Both changed revisions give SIGNOFF PASS with ``--record`` (recorded runs on
``8725463``, out folders build/signoff/aoa_calhold and aoa_eco_calhold). Setup
is a fraction of a picosecond better than release 1.3's, hold is 0.8 ps worse
on the same snapshot-input path in both revisions (below), and the power in the
sustained window is 32.75 mW against the goal of 33.0 mW.

RTL, bench and synthesis
------------------------

The register core stores cal_hold with the other settings, behind the same
clock gate, and reads it back in CTRL bit 2. The calibration samples it once, as
the sequencer takes a pilot: ``pilot_held <= start_pilot & ~cal_hold``. A held
pilot runs its calibration operands and stops there, so no coefficient is
written. The RTL is written as it would be for the next base-layer spin
(commit 0b5b7c8).

The full synthesis of the changed RTL gives 52,200 cells and 9,404 flops,
against release 1.3's 51,972 and 9,403. The new register accounts for one flop
and a few gates. The rest of the difference is synthesis placing its buffers and
its multiplier structure differently in logic that the change does not touch,
which matters for equivalence (below).

The bench gains a run, ``+test=calhold``, and the accumulator's unit test covers
held pilots at one, two and three lanes (verification plan). The bench's two
weak tests are answered there too. Mutant 16's step now fixes which words the
search sees and checks the exact word, and mutant 101's cut read now starts at
every core cycle of the frame, so the mutant is caught at every clock phase
tried, though not with a register clock of 29.5 ns or slower.

The default draw and seeds 2 to 4 were drawn again on the changed RTL with the
final bench (runs/mutants.rst, Release 1.4). All four pass their bars (28, 28,
27 and 28 of 30; 18, 18, 17 and 19 of 20). Every survivor but two is proved
equivalent in tests/proofs, four of them by new proofs, and every proof's wrong
copy fails. Seed 4's mutant 112 (a COV_I read of an entry above 35 never
completes) is killed by a new step of the limits run, and the seed-4 draw then
catches 20 of 20 in the control logic (build/signoff/b14b_s4). Seed 3's mutant
14 moves the post-reset clear by one cycle, which the interface page leaves
free, so it is neither tested nor proved. The recorded sign-off runs used the
bench before that step (4e19059); the clean rebuild below uses the final one.

The starts
----------

``make starts`` clones the repository into build/release13, checks out release
1.3's commit (9838b52) and runs that commit's own ``make final`` and ``make
eco`` there, so the production start is release 1.3's ECO on the unchanged
rebuilt base. Release 1.3's own ``make layout-digest`` then compares both
layouts with its record, and the present tree's check does the same again::

    base 159f2ef4a573dd420bdf6ba94d2043ba3d3bdd2ddbc4c722c25f17e39c2fc114 60139 178160
    production e8577b1f1aa856bec352c509f92b1ea9b2fcf807fc530b972f5952a15539209b 60156 178148
    layout digest: PASS

On this machine the rebuild took 1 min 6 s for the base and 2 min 54 s for the
ECO, including its timing run at the production limits. The release 1.3
configurations ran only in that checkout, on release 1.3's own RTL.

Scope of the change
-------------------

The equivalence checker compared release 1.3's base layout with the changed RTL
and found them different (exit 1). The changed RTL's cal_hold register had no
partner in the layout, and the first difference it traced, over 2,138 cycles,
reached a covariance bank's input once a held pilot had left different
coefficients. The same layout against a copy of the changed RTL in which the
bit can never be set (tests/equivalence/cal_hold_unset.patch) was proved equal
(exit 0, 17 minutes). So the change lies entirely in the new bit's cone. In the
changed RTL's synthesis the bit reaches the inputs of three registers, which are
the difference points:

=====================================================  =====================================
Register                                               Change
=====================================================  =====================================
u_reg_core.cal_hold                                    new, loaded by a CTRL write
u_reg_core.rdata[2]                                    read-back of CTRL bit 2
u_accumulator.u_calib.pilot_held                       a pilot is taken as held
=====================================================  =====================================

``make calhold-difference`` runs both comparisons and fails unless the points are
these three (and ``make calhold-difference-fault`` shows it refusing a start
found equal).

The patch
---------

Each start's own spare report (62 islands, 434 cells, the same names and places
in both revisions) gave the cells. The register core has one island within
reach, island 3, and the next is island 25, about 330 um away. The logic was
read from release 1.3's netlist: the CTRL write already has both polarities of
its enable (u_reg_core._1433_ and _1434_, the select of the AND-OR-invert
multiplexers of CTRL bits 0 and 1), the written bit 2 runs past the register
core on net36311, STATUS bit 2's NAND feeds the AND of read data bit 2's plain
terms, and the pilot flag's multiplexer takes the take strobe (net40867) and its
complement (u_accumulator._1064_).

Three tables were tried on the base before the one that stands:

1. Island 3's AND-OR-invert for the read-back and its inverter to buffer the leg
   to the calibration. Detailed routing ended with 2 violations in both
   revisions: unchanged Metal2 wires (u_reg_core._0547_ and _1304_) lie over the
   only tracks that reach those two outputs, and the next track puts a via 0.115
   um from a flop's pin where 0.18 um is needed.
2. The read-back as a NAND of CTRL's select and the bit (island 3), joined to
   STATUS bit 2's NAND by island 25's NAND and inverted by island 3's NOR; the
   calibration leg from island 3's flop. This routed clean, but the flop then
   drove 721 um and 0.171 pF, with 1.08 ns of transition at the slow corner
   (sign-off's parasitics, build/signoff/calhold_trial).
3. The bit in two spare flops with the same D input, island 3's feeding the
   read-back and island 25's the hold multiplexer and the calibration. Every net
   now stays under 0.9 ns. This is flow/calhold_patch.tsv.

The same table serves both revisions. Its 28 rows move 28 pins, create 8 nets
and change 23, and the stage stops on any row whose cell, pin or start net the
layout does not hold (three bad tables were each stopped on their row).

==================  ================  ==================  ====================================================
Spare               Cell              Centre (um)         Function and nets
==================  ================  ==================  ====================================================
spare_3_flop        sg13g2_sdfrbpq_1  (1158.48, 1207.71)  cal_hold for the read-back; D calhold_next, Q
                                                          spare_3_flop_scan
spare_25_flop       sg13g2_sdfrbpq_1  (1317.84, 1018.71)  cal_hold for the multiplexer and the calibration;
                                                          D calhold_next, Q spare_25_flop_scan
spare_25_andor      sg13g2_a22oi_1    (1327.68, 1018.71)  hold multiplexer: _1433_, spare_25_flop_scan,
                                                          net36311, _1434_ to calhold_next_n
spare_25_inverter   sg13g2_inv_1      (1333.68, 1018.71)  calhold_next_n to calhold_next
spare_3_nand        sg13g2_nand2_1    (1170.72, 1207.71)  CTRL select (_0127_) and the bit to calhold_read_n
spare_25_nand       sg13g2_nand2_1    (1330.08, 1018.71)  STATUS bit 2's NAND (_0205_) and calhold_read_n to
                                                          calhold_read_any
spare_3_nor         sg13g2_nor2_1     (1175.52, 1207.71)  inverter, calhold_read_any to calhold_read_none,
                                                          the AND's input C in place of _0205_
spare_11_nor        sg13g2_nor2_1     (852.96, 1022.49)   take (_1064_, inverted) and the bit to
                                                          calib_take_pilot
spare_11_nand       sg13g2_nand2_1    (851.04, 1022.49)   inverter, to calib_take_pilot_n
spare_11_inverter   sg13g2_inv_1      (854.64, 1022.49)   to calib_take_pilot_buffered, the pilot flag
                                                          multiplexer's B2 in place of net40867
==================  ================  ==================  ====================================================

Legs and their transitions at the slow corner, on the recorded runs' parasitics
(``make calhold-paths``; base first, production where it differs):

==========================  ======================  ===========  ========  ==========  ===============
Net                         Driver                  Routed (um)  Load pF   Slew (ns)   Setup / hold
                                                                                       (ns, worst)
==========================  ======================  ===========  ========  ==========  ===============
spare_25_flop_scan          spare_25_flop Q         487          0.118     0.750       +5.64 / +0.33
calhold_next                spare_25_inverter Y     375          0.073     0.460       +2.30 / +0.52
calhold_read_n              spare_3_nand Y          355          0.061     0.620       +1.85 / +0.85
calhold_read_any            spare_25_nand Y         348          0.073     0.698       +1.85 / +0.85
calhold_read_none           spare_3_nor Y           75           0.019     0.398       +1.85 / +0.85
calib_take_pilot_buffered   spare_11_inverter Y     293          0.053     0.334       +3.92 / +0.49
spare_3_flop_scan           spare_3_flop Q          50           0.016     0.126       +4.47 / +0.16
u_reg_core._1433_           nand2 (existing)        360          0.071     0.691 /     +2.30 / +1.06
                                                                           0.716
u_reg_core._1434_           inverter (existing)     344          0.069     0.534       +2.30 / +1.20
u_reg_core._0205_           nand2 (existing)        340          0.057     0.578       +1.98 / +0.87
net36311                    buf_2 (existing)        1,043        0.211     0.690       +4.20 / +0.36
net40867                    inv_1 (existing)        639          0.104     0.659       +3.57 / +0.64
u_accumulator._1064_        inv_2 (existing)        541          0.084     0.271       +2.08 / +0.29
==========================  ======================  ===========  ========  ==========  ===============

The slacks are the worst through each net, setup at the slow corner and hold at
the fast one, at 40 ps. Production's hold figures are 10 to 20 ps lower at 60
ps. Four legs are longer than 360 um, and each one's transition was computed:
the island 25 flop's leg to island 11 (0.750 ns, the worst), the multiplexer's
output back to island 3, and two existing nets that gained a branch. The short
nets between cells of one island and the tie nets are left out of the table
(paths.slow.tsv in each revision's checks folder has all 23).

The metal-only stage
--------------------

``make calhold`` applies the table to each start's DEF (flow/metal_patch.tcl),
routes the changed nets in a scratch session in which the other 60,900 nets
(60,917 in production) are special nets holding their own wires and vias as
special wiring (flow/metal_route.tcl), and splices the new wiring into a copy of
the start's DEF, whose every other line stays as it was (flow/metal_splice.py).
No cell is added, moved or resized, and no fill or diode changes. Both revisions
routed with 0 violations. check_antennas found 0 violations on the new nets, on
the first route and on the whole spliced layout. Routing took about 37 s a
revision on 4 threads and repeats byte for byte.

==========================  ========  =================================================
Net                         Length    Layers (um)
==========================  ========  =================================================
net36311                    1,041     Metal2 3, Metal3 171, Metal4 788, Metal5 79
net40867                    638       Metal3 612, Metal4 27
u_accumulator._1064_        540       Metal2 3, Metal3 372, Metal4 165
spare_25_flop_scan          487       Metal2 3, Metal3 192, Metal4 5, Metal5 285
calhold_next                375       Metal2 1, Metal3 182, Metal4 191
u_reg_core._1433_           359       Metal2 2, Metal3 153, Metal4 150, Metal5 55
calhold_read_n              355       Metal3 159, Metal4 195
calhold_read_any            348       Metal1 0.5, Metal2 3, Metal3 158, Metal4 187
u_reg_core._1434_           342       Metal2 1, Metal3 3, Metal4 141, Metal5 197
u_reg_core._0205_           340       Metal3 193, Metal4 147
calib_take_pilot_buffered   293       Metal3 169, Metal4 124
==========================  ========  =================================================

The longest single wire is 299 um of Metal4 on net36311. The other 12 changed
nets are under 110 um. In production, u_reg_core._1433_ routed 0.5 um longer;
every other net is the same as in the base.

``make wiring-check`` compares every net that the change did not touch with the
start, regular and special nets, components and pins: 60,901 nets and 238,299
components in the base and 60,918 and 238,304 in production are as they were
(PASS on both). Its fault moves one segment of one unchanged net by a track and
is caught, naming the net.

``make mask-compare`` XORs the start's GDS with the changed one layer by layer
(200 um tiles, about 4 minutes a revision on 4 threads). The nine base layers
(Activ, GatPoly, Cont, pSD, NWell, the cell and SRAM boundaries, the text and
the prBoundary) are equal in both revisions, and only drawn metal and via layers
changed:

===============  ==============  ===========================================
Layer            XOR area (um2)  Note
===============  ==============  ===========================================
Metal1           0.4             pin access of the rewired spares
Via1             1.8             +7 cuts
Metal2           59.7
Via2             4.1             +18 cuts
Metal3           593.5
Via3             3.3             +53 cuts
Metal4           471.3
Via4             0.9             the same 357,686 cuts, 24 moved
Metal5           222.0
TopVia1, TopMetal1  0            unchanged, with the grid
===============  ==============  ===========================================

The figures are the base's; production's differ by under 0.2 um2 on Metal2 and
Metal3. The fault copy, with one standard cell moved by a site, fails on Activ,
GatPoly, Cont and pSD. The patched GDS's metal digests are in the base's
mask_compare.txt, for example Metal3 4af423b0f2f56404 and Metal4
fd7ef70c587f4ed2. ``make calhold-digest`` gives both changed revisions exactly
release 1.3's base-layer digests.

Equivalence
-----------

Sign-off's equivalence check against the full synthesis of the changed RTL
failed on the first trial (build/signoff/calhold_trial, 1,076 s): 38 registers
of the search's projection were left undecided, because that synthesis built the
multipliers differently from release 1.3's, and the check's solver runs with a
fixed effort. A run of the left-over cases at 20 times that effort had not ended
after 10 minutes.

So ``make calhold-synthesis`` builds the reference as an incremental synthesis:
release 1.3's synthesized netlist, with the fan-in cones of the three changed
registers copied from the full synthesis (159 cells), the new register added,
and the 23 cells that then drive nothing removed (flow/calhold_synthesis.py).
The equivalence checker proves it equal to the changed RTL (exit 0,
``make calhold-synthesis-equivalence``), and sign-off's check proves each
changed layout equal to it in 31 s. Sign-off's rtl check compares each layout
with the changed RTL directly and passes too. A direct run of the equivalence
checker on a changed layout against the changed RTL ended with no answer
(exit 2) after 30 minutes, with and without the resets named: it found no
partner for the bit's two flops.

Sign-off of both revisions
--------------------------

=====================================  ================  ================  ================  ================
Figure                                 1.4 base          1.3 base          1.4 production    1.3 production
=====================================  ================  ================  ================  ================
Verdict (checks)                       PASS (30)         PASS (29)         PASS (30)         PASS (30)
Setup, slow corner (ns)                +0.7403           +0.7400           +0.7401           +0.7399
Hold, fast corner (ns)                 +0.0874 (40 ps)   +0.0882 (40 ps)   +0.0674 (60 ps)   +0.0682 (60 ps)
Power in the window (mW)               32.748            32.741            32.746            32.739
Cells added, removed, resized, moved   0                 -                 0                 28 by the ECO
Nets rerouted                          23                -                 23                -
Mutants, default draw                  28/30, 18/20      28/30, 18/20      28/30, 18/20      28/30, 18/20
Clock skew, core_clk (ns)              0.143             0.132 (own)       0.141             -
Static IR drop                         0.11%             0.11%             0.11%             0.11%
=====================================  ================  ================  ================  ================

The frozen check keeps base_layers, pins, pin_order, outline and clock_tree with
0 changes in both, and the goal metal_only_cells (cells added, removed, resized
and moved) is 0. The production revision meets the 0.9 ns transition limit with
no pin over, and the gate-level bench, the calhold run included, passes on both
final netlists (gatesim, 24 items each).

Hold lost 0.8 ps on the block's worst path, snap_data[72] to
u_accumulator.u_snap_in.held_data[72], in both revisions. No new net is on that
path. The new wiring of u_reg_core._1434_ and spare_25_flop_scan runs beside
the clock root net clknet_0_core_clk and adds about 17 fF of coupling to it
(151.8 to 159.4 fF on the root buffer), which makes the capture clock at the
snapshot register 8.7 ps later while the input's reference arrival moved 7.9
ps. The scratch session holds the clock nets as special wiring, so the new wires
keep the layer's spacing from them but not the tree's double spacing, which
stays unchecked. Setup gained 0.3 ps on its worst path (the search's
projection).

The project's own checks passed on both revisions: scan shift through all
eight chains, the four-state reset check, the floorplan check, hold buffers
(none added), the power ledger (32.748 and 32.746 mW) and their faults.

Spares after the change
-----------------------

The spare report of both changed revisions (``make calhold-spares``) lists the
10 used spares with their nets and finds the other 424 on their tie nets, on
the tree and on their chains, with the two revisions' spares equal. With the
used spares taken out, the 300 um cover no longer holds for 2,800 cells in the
middle of the center band, between x = 788 and 1,516 um and y = 919 and 1,353
um: flop 2,384 cells, NAND 2,728, NOR 1,666, AND-OR-invert 50 and inverter 186,
the farthest at 475.5 um. A later change there takes longer legs or other
islands.

Views, decks and the clean rebuild
----------------------------------

``make calhold-views`` wrote the hand-off views of both changed revisions from
their databases (GDS, netlists, LEF, Liberty and SPEF at three corners, SDC),
and ``make views-check`` compared each model's port timing with flat timing of
the routed block: every arc is within 12.7 ps of it, against the tolerance of
20 ps (worst: reg_rdata[20] fall at the slow corner, both revisions). The fault,
a slow model with one arc 50 ps late, fails on rpt_data[3].

``signoff run --release`` passed on both changed revisions (31 checks each, out
folders build/signoff/aoa_calhold_release and aoa_eco_calhold_release).

The kit's decks ran outside sign-off on both final GDS, the same files that the
recorded runs read (build/decks14; SHA-256 9b8efa52 and 889201e0):

========================  ================================================================
Deck                      Result on both GDS (base 2 h 22 min, production 2 h 21 min)
========================  ================================================================
stricter antenna          no marker (20 minutes each)
extra rules               no marker
main tables               12,800 metal1_pin_Offgrid, inside the kit's SRAM layout, as in
                          releases 1.1 to 1.3
density                   AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c, 105
                          markers: the fill that is left to the chip
========================  ================================================================

Each full report holds 12,905 markers of the same 14 rules as release 1.3's,
with the same count for every rule. The markers were counted by rule and
compared with release 1.3's counts, not located one by one.

A clean clone of f83da0f, with a fixed copy of the locked limits beside it,
ran ``make signoff`` in 56 min 55 s with exit 0 (/var/cache/aoa-clean14). It
cloned release 1.3's commit and rebuilt both starts, whose digests equal
release 1.3's, then made the change and gave the same changed DEFs and
incremental synthesis, byte for byte, as the recorded runs. Both revisions gave
SIGNOFF PASS with 31 checks, the lock and record checks among them, with the
same figures as the record (setup +0.7403 and +0.7401 ns, hold +0.0874 and
+0.0674 ns, 32.748 and 32.746 mW). Every own check and fault passed, the scope
run found the same three difference points, and the incremental synthesis was
proved equal to the changed RTL. The GDS files differ from the recorded ones in
their header's date alone: the mask comparison's metal digests are the same.
This run used the final bench, with the step that kills mutant 112.

What was not run
----------------

* The recorded runs used the bench of 4e19059; only the clean rebuild ran the
  final bench.
* The direct equivalence run of the changed layouts gave no answer (above).
* The clock nets' double-spacing rule was not checked against the new wires.
* The exact core cycle at which cal_hold is sampled is checked only by the
  accumulator's unit test; the top-level bench checks the interface page's rules
  around it.
