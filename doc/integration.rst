Integration notes
=================

These notes are for the chip team that places Dinantian-AOA in the scanner's
baseband ASIC. The ports, registers and reset outcomes are specified in the
interface page, and the timing budgets in the specification's limits.

Connecting the block
--------------------

============================  ===========================================================
Item                          What the chip must provide
============================  ===========================================================
core_clk                      122.88 MHz (153.6 MHz for release 1.5), from the same PLL
                              output as the channel estimator, since the snapshot link
                              is synchronous to it
reg_clk                       40 MHz, the host bus clock; no phase relation to core_clk
core_rst_n, reg_rst_n         active low, asynchronous assertion; each held low for at
                              least four cycles of its own clock; they may overlap
snapshot link                 driven from core_clk registers; 3.3 ns of the period is
                              spent outside the block, 4.1 ns on snap_ready
report stream                 received by core_clk registers; 4.1 ns outside on
                              rpt_valid and rpt_data, 3.3 ns on rpt_ready
register port                 11.3 ns each way at 40 MHz
scan                          eight chains on scan_in and scan_out, shifted at 25 MHz;
                              scan_en and test_mode at 0 in normal operation
supplies                      VDD and VSS on the TopMetal1 straps, joined from the
                              chip's TopMetal2 straps at every crossing (below)
============================  ===========================================================

The block's TopMetal1 straps run north to south, one every 75.6 um, VDD and VSS
alternating. The chip must run its own TopMetal2 straps east to west over the
whole block, at a pitch of 150 um for each supply, with the VDD straps at 75 um
plus a multiple of 150 um above the block's south edge and the VSS straps 75 um
above each VDD strap. Every TopMetal2 strap must be joined by vias to each
TopMetal1 strap of the same net that it crosses. Sign-off computes the block's
static IR drop from exactly those feed points, whose number follows from the
outline, against the limit of 3% on each rail. A coarser TopMetal2 grid or fewer
vias must be checked again.

The block drives and loads its ports as a neighbour built from sg13g2_buf_4
with 20 fF of wire. Every port is registered inside, so there is no path from an
input to an output.

Release 1.6's outline is 2808.48 x 1735.02 um (4.873 mm2), with the core inset
15.36 um east and west and 15.12 um north and south, fixed from its routed
layout at 56% with the ECO's allowance. Its supply sources are 37 TopMetal1
straps of each net with 407 feed points each. The block holds nine SRAM macros
of the kit, 1.606 mm2 in all:

================================  =====  ===============  ======================================================
Macro                             Count  Size (um)        Use
================================  =====  ===============  ======================================================
RM_IHPSG13_1P_1024x64_c2_bm_bist  4      784.48 x 336.46  covariance banks 0 to 3
RM_IHPSG13_1P_512x64_c2_bm_bist   3      784.48 x 191.34  covariance bank 4, manifold A and B
RM_IHPSG13_1P_256x32_c2_bm_bist   1      416.64 x 118.78  count and exponent of each cell
RM_IHPSG13_1P_64x64_c2_bm_bist    1      784.48 x 64.36   eigenvectors, and part of the raw window during a load
================================  =====  ===============  ======================================================

Releases 1.4 and 1.5 hold thirteen, with nine 512x64 macros for the covariance.

Bring-up sequence
-----------------

1. Release both resets. STATUS.ready rises about 1,020 core cycles later, once the
   covariance banks and the table are cleared. Until then reg_ack stays low and
   snap_ready stays low.
2. Write the calibration reference (CAL_REFERENCE) and the loop shift (CAL_SHIFT),
   and optionally the starting coefficients (CAL_COEF).
3. Load the 1,024 manifold words: write MAN_ADDR once, then MAN_DATA_LO and
   MAN_DATA_HI for each word, since MAN_ADDR advances by itself.
4. Set CTRL.manifold_valid and CTRL.enable in one write, with CTRL.cal_hold at 0
   so that the pilots keep the calibration loop running.
5. Program MIN_COUNT, SWEEPS, OFF_THRESHOLD and SRC_THRESHOLD as the survey needs.
   A change takes effect from the next cell that the engine starts.

After any core reset, repeat steps 2 to 4, because the reset clears the
coefficients, CTRL.manifold_valid and CTRL.cal_hold.

To freeze the calibration, for example while the injected reference is known to
be disturbed, write CTRL with cal_hold set and the other two bits as they stand.
Pilots accepted after that write's reg_ack leave every coefficient as it is, and
CAL_COEF writes still load. Writing cal_hold back to 0 lets the next pilot update
the loop again. From release 1.4 on, both revisions carry the bit (a metal-only
change of release 1.3), so firmware can rely on it in either stepping.

Hand-off views
--------------

Each revision is delivered as one set of views, all made from that revision's
routed database by ``make views``, which writes them into the revision's own
build folder. The set is the same for both revisions:

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
aoa.gds                            the final GDS
aoa.v                              gate-level netlist without physical-only cells
aoa_physical.v                     gate-level netlist of every instance, with supply pins
aoa.lef                            LEF abstract
aoa_CORNER.lib                     Liberty timing model of the functional mode at the corner
aoa_CORNER.spef                    parasitics at the corner's RC
aoa_func.sdc, aoa_shift.sdc        constraints of each mode, with the revision's values
=================================  ==================================================================

CORNER is each of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
``make views`` builds both revisions, and ``make views REVISIONS=base`` one of
them. On three cores the base revision's set took under a minute, and 29 s
with ``make -j3``. The GDS, the netlists and the SPEF are only built, never committed. The
LEF abstract and the models may be committed with a release.

Netlists
~~~~~~~~

Physical-only cells are the cells without a signal pin. In this block that is
the fill (sg13g2_fill_1 to sg13g2_fill_8, 178,950 instances in the base
revision). Decap cells would count too, but the block has none, and IHP SG13G2
needs no tap cells. Antenna diodes (sg13g2_antennanp) have one input pin and
no function. We keep them in both netlists, because each loads its net by about
1 fF and the SPEF names its pin, while a simulator sees only an input that
drives nothing. The base revision has no diodes. aoa.v serves simulation,
equivalence and timing. aoa_physical.v adds the fill and the supply pins of
every instance, for LVS. A timer should not read it, since the cells' Liberty
has no supply pins and each supply connection gives a warning.

Spare cells
~~~~~~~~~~~

From release 1.2 both netlists hold spare cells, every one named
``spare_<island>_<type>``: in release 1.3, 434 cells in 62 islands of one scan flop (sg13g2_sdfrbpq_1), an
a22oi, a NAND, a NOR and an inverter, with two tie cells (plan, Spare cells).
The gates' inputs are tied low and their outputs are open. The spare flops are
clocked by the tree like any other flop, reset by their domain's reset, and
stand in the scan chains, so chains 0 to 6 have 1,339 flops each and chain 7
has 92. A chip-level flow must keep the spares as they are (they are dont_touch
in the block's database), since the block owner uses them for a change in the
metal and via layers alone. Such a change is made on the released layout of
each revision and delivered with new views.

LEF abstract
~~~~~~~~~~~~

The signal pins are 0.2 um wide and 0.72 um deep at the block's edge, where
the pin placement puts them: 172 on Metal3 on the west edge (snapshot link,
core_clk and core_rst_n) and 165 on Metal2 on the north edge (report stream,
register port and the scan pins of chain 7) and the south edge (the other scan
pins, scan_en and test_mode). None is on Metal4 or
Metal5. Each carries its antenna areas. The supply pins VDD and VSS are the
TopMetal1 straps over their whole length. Metal1 to Metal5 are obstructions
over the whole block, apart from one routing pitch round each signal pin on its
own layer. The block is routed densely on those layers, so
the chip routes nothing through it below TopMetal1. TopMetal1 carries only the
supply pins, and TopMetal2 is free for the chip's straps.

Timing models
~~~~~~~~~~~~~

Each model covers the functional mode at one corner. It holds setup and hold at
every clocked input against its clock, and clock-to-output at every output. The
reset ports get only a setup arc, from their bound in the SDC, which the view
check doesn't compare. The model is written in a layout-tool session of its own,
with only that corner's libraries and SPEF loaded, because with several corners
loaded every model takes the slow corner's clock-to-output. Its constraints are
the functional SDC without set_driving_cell, a copy derived at build time, since
the driver of the clock port would otherwise be counted into every arc. The
model's setup and hold values include the block's 5% derates and leave out clock
uncertainty, which the chip adds. Its delay arcs carry no derate, so the chip's
own derate applies to them as to any other cell. The scan ports have no arcs,
because scan_in is held at 0 and scan_out is constant in the functional mode.
Shift mode has no model, and the chip times it from aoa.v, the SPEF and
aoa_shift.sdc.

Parasitics
~~~~~~~~~~

Extraction uses the flow platform's rules (rcx_patterns.rules), which are
nominal. The kit offers no maximum and minimum set for them. Its own min, nom
and max rules for the open flow lie about 11% apart in capacitance, but their
nominal has about twice the capacitance of the platform's rules, so they don't
fit. Sign-off times the slow corner at 1.12 times and the fast corner at 0.88
times the nominal capacitance, with nominal resistance, and we extract the same
from copies of the platform's rules with the capacitance scaled:

=================  ======  ==================================
Corner             RC      Capacitance, resistance
=================  ======  ==================================
slow_1p08V_125C    max     1.12 x nominal, nominal
typ_1p20V_25C      nom     nominal, nominal
fast_1p32V_m40C    min     0.88 x nominal, nominal
=================  ======  ==================================

Constraints
~~~~~~~~~~~

Each mode's SDC is read on the routed layout with the revision selected, in a
session with all three corners and their SPEF loaded, and written out again
(write_sdc). We deliver the written form rather than the source, because the
source computes its port budgets from the mean clock arrival with a helper of
the sign-off installation, which the chip's tools don't have. The written SDC
carries the result, a -reference_pin on the register clock pin nearest the
mean at every corner, with the revision's numbers. The library name is taken
out of set_driving_cell, so that the file reads at any corner. The reasons for
the exceptions stand in the source constraints.

The block's GDS has fill cells in its rows but no metal fill. Metal density fill
over the block is left to the chip.

Base revision
~~~~~~~~~~~~~

The base revision (engineering stepping) is built from build/aoa, that is the
routed database layout/12_final.odb and the GDS final/aoa.gds, into
build/aoa/views::

    make views REVISIONS=base

Its constraints are the modes' SDC with REVISION=base, the default: a hold
uncertainty of 40 ps on every clock and a transition limit of 1.2 ns.

Production revision
~~~~~~~~~~~~~~~~~~~

The production revision (production stepping) is the base revision after its
scripted ECO. It is built from build/aoa_eco, that is the routed database
layout/eco.odb and the GDS final/aoa.gds, into build/aoa_eco/views::

    make views REVISIONS=production

ROUTED_production names another database if the ECO writes one. Its
constraints are the modes' SDC with REVISION=production, which differ from the
base revision's in two values only:

===========================  ======  ==========
Constraint                   Base    Production
===========================  ======  ==========
hold uncertainty, per clock  40 ps   60 ps
set_max_transition           1.2 ns  0.9 ns
===========================  ======  ==========

The transition limit also goes into the models' pin limits. ``make views``
builds the production views after ``make eco``, which writes the database.

Figures of the two revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions of a release stand in the same outline and differ only by the
ECO's cells. Release 1.6 has no sign-off run yet, so the figures below are
release 1.3's (commit 8f56b30), where the ECO added 17 cells and resized 11. They
are sign-off's: the base from its recorded run at 40 ps and from its run at the
production limits before the ECO, the production revision from its recorded run
(runs, Release 1.3).

=======================================  ==================  ==================
Figure                                   Base                Production
=======================================  ==================  ==================
hold slack at fast, 40 ps uncertainty    +0.088 ns           +0.088 ns (derived)
hold slack at fast, 60 ps uncertainty    +0.068 ns           +0.068 ns
worst core-net transition, slow          0.957 ns            under 0.9 ns
pins over 0.9 ns                         6                   0
hold buffers, share of cell area         0.07%               0.07%
setup slack at slow                      +0.740 ns           +0.740 ns
utilization                              55.6%               55.6%
static IR drop, worst rail               0.11%               0.11%
power in the workload's sustained        32.74 mW            32.74 mW
window, typical corner
=======================================  ==================  ==================

The production figure at 40 ps is the 60 ps figure plus 20 ps, since the
production revision was signed off at 60 ps only. Sign-off names the worst pin
against that pin's own limit, so for the production revision the figure is only
that no core-net pin is over 0.9 ns. Release 1.0's figures stand in its commit
(284d99c) and in the README.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` compares each revision's LEF abstract and timing models
with the routed block, corner by corner. One layout-tool session reads the
abstract and the model into an empty top that instantiates aoa once with every
port brought out (scripts/check_views_top.v), and times it with the functional
SDC of the revision. Another times the routed database with that corner's SPEF
and the revision's written SDC. For each input of the snapshot link, rpt_ready
and each input of the register port, the two sessions give the latest and the
earliest arrival at the port that still meet setup and hold. For each output
(snap_ready, rpt_valid, rpt_data, reg_ack and reg_rdata) they give the late and
early arrival. Rise and fall are compared separately. None of these depends on
the register that the port budgets count from, so the two sides compare
directly. The check prints a line for each revision and corner, and then
``views check: PASS`` or ``views check: FAIL`` with the reasons. A missing file,
a measurement that doesn't parse and an arc that the model lacks all fail.

The tolerance is 20 ps on every comparison. A model lumps each port's net into
one pin capacitance, and the port's driver (sg13g2_buf_4 in the SDC) is slower
into a lumped load than into the distributed net of flat timing. The error
grows with the net, and it is largest on the register port, whose reg_clk net
is the longest port net of the block (about 40 fF of wire at the slow corner): up to
15.3 ps on release 1.0's final base, 12.3 ps on 1.1's, 17.9 ps on 1.2's and
12.7 ps on 1.3's.
20 ps leaves room
for that and stays inside the smallest margins that the chip relies on at a
port: the hold uncertainty of 40 ps, and the smallest hold slack of a port in
sign-off's flat timing of the base, 88 ps at the fast corner (snap_data[72],
recorded run of release 1.3). The model's
early clock-to-output on the register port is up to that much later than flat
timing, so the chip should keep 20 ps of its hold margin on reg_ack and
reg_rdata.

``make views-check-fault`` runs the check on a copy of the slow model whose
clock-to-output arc at rpt_data[3] is 50 ps late (tests/faults/views_late_arc.tcl),
and passes only when the check fails on that arc.

Largest difference of the model from flat timing, in ps, from ``make views
views-check`` on both revisions of release 1.3 (commit 93e215b, layout of
8f56b30, positive where the model is later):

=================  =====  =====  ===========  ============  ==========
Corner             Setup  Hold   Output late  Output early  Revision
=================  =====  =====  ===========  ============  ==========
slow_1p08V_125C    +10.6  +11.8  +12.7        +10.7         base
typ_1p20V_25C      +9.3   +10.3  +10.8        +9.4          base
fast_1p32V_m40C    +9.3   +10.2  +10.7        +9.3          base
slow_1p08V_125C    +10.6  +11.8  +12.7        +10.7         production
typ_1p20V_25C      +9.6   +10.7  +11.2        +9.7          production
fast_1p32V_m40C    +10.0  +11.1  +11.5        +10.1         production
=================  =====  =====  ===========  ============  ==========

Each corner compares 432 setup and 432 hold bounds at the inputs, and 198 late
and 198 early arrivals at the outputs, rise and fall counted apart. ``make
views-check-fault`` failed on the late arc of rpt_data[3] (up to +53.0 ps) on
the same views, as it must.
