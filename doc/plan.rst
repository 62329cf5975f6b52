Dinantian-AOA plan
==================

Dinantian-AOA is the angle-of-arrival cell mapper of the drive-test scanner's
baseband ASIC. The channel estimator hands it CRS or SSB estimates for eight
antennas. The block calibrates them, adds each snapshot's outer product to its
cell's covariance, decomposes one cell's covariance at a time with a cyclic
complex Jacobi engine, and scans 512 calibrated manifold vectors against the
signal subspace (MUSIC). Up to three bearings per cell, each with its power,
leave on a 64-bit report stream. The host loads the manifold and reads status
through a register port on its own 40 MHz clock.

This page is the specification. The ports and registers are in the interface
page (Dinantian-AOA interface), and the numerics of each unit are in the sections
included below. This checkout builds release 1.6, a derivative at 122.88 MHz
whose covariance is held in four 1024x64 macros and one 512x64 macro (A
derivative with 1K-word covariance macros), closed in IHP SG13G2, flat, with one
sign-off level, `aoa`. Releases 1.4 (122.88 MHz) and 1.5 (153.6 MHz) are the same
function with nine 512x64 covariance banks, and each is built from its own commit.

Data flow
---------

=================  =============  ================================================================================
Unit               Module         Job
=================  =============  ================================================================================
Snapshot input     aoa_snap_in    one-deep input register, snap_ready
Calibration        aoa_calib      eight complex coefficients, first-order loop
Lanes              aoa_mac_lane   one product y_i conj(y_j) per cycle each
Sequencer          aoa_cov_sched  frame, bank and table slots, halving, handover, post-reset clear, register reads
Covariance banks   aoa_cov_bank   bank-local read-modify-write, loader reads
Jacobi engine      aoa_jacobi     load and scale, rotations, sort, source count
CORDIC             aoa_cordic     phase, magnitude and rotation angles
Eigenvector store  aoa_eig_store  64x64 SRAM, column updates, subspace copy
MUSIC search       aoa_music      projection, norm, peaks, power, reports
Report output      aoa_rpt_out    64-bit output register and skid buffer
Register port      aoa_regport    reg_clk capture and handshake crossing
Register core      aoa_reg_core   control and status registers, host accesses
=================  =============  ================================================================================

A snapshot waits in the input register for the next frame. In that frame it is
calibrated and its cell's table word is read, and in the next frame its 36
products are added to the cell's covariance in five banks. Each cell keeps its
own window, so snapshots of all 128 cells interleave freely. Independently, the
Jacobi engine takes cells round-robin. It asks for a cell's window, which is
handed over at a frame boundary without stopping the link, scales it to 24 bits,
and runs rotations until the off-diagonal measure falls under a threshold or the
sweep limit is reached. The eigenvectors of the largest eigenvalues are then copied
to the search, which scans the manifold and sends the reports while the engine
moves on to the next cell.

Throughput
~~~~~~~~~~

One snapshot is accepted per frame of S = 36 cycles, so the snapshot rate is
122.88 MHz / 36 = 3.41 M snapshots per second, and the product of cycles per
snapshot and lanes is exactly 36. A cell's decomposition and search must take at
most 32,000 cycles (260 us), so that all 128 cells refresh every
128 x 32,000 / 122.88 MHz = 33.3 ms. The budget of one cell is derived in the
Jacobi and search sections.

Lane count
~~~~~~~~~~

NUM_LANES is 1, and release 1.6's banks allow no other value: a 1024x64 bank
needs 24 slots a frame, which the 18- and 12-cycle frames of two and three lanes
cannot hold, so elaboration rejects them (Accumulation schedule, One lane only).
Up to release 1.5 the block also built at two and three lanes, and one lane was
chosen because it is the value nearest the planned 32,000 cells: the whole block
synthesized to 53,098 cells at one lane and 58,864 at two, since each lane adds a
complex product and the banks' and sequencer's wider schedule. At one lane a
snapshot takes a 36-cycle frame, so the snapshot goal of 36 lane-cycles is
met exactly (3.41 M snapshots per second), and a cell's decomposition and search
take 28,949 cycles at the sweep clamp with a zero threshold (testbench run
``test=workload`` at 8.138 ns), against the bound of 32,000.

Both counts are far above the plan's 32,000 because a multiplier in this kit,
which has no adder cells, costs about twice what the plan assumed (a signed 16x10
product is about 570 cells). Multipliers are shared wherever the schedule leaves
room, and the remaining count follows from the function: twelve multipliers in the
search at eight cycles a bearing, the Jacobi engine's shared complex product and
its 1,536 matrix flops, and one complex product per lane.

The planned size is therefore about 53,000 cells from synthesis at one lane, in
place of the first plan's 32,000. The unit budgets of the first plan scale by
about the same factor, the function is the one specified, and nothing was added
to reach a size. The block synthesizes to 52,566 cells at RTL freeze
(runs, RTL freeze), within 1% of the corrected plan.

.. include:: spec/calibration.rst

.. include:: spec/accumulation.rst

.. include:: spec/jacobi.rst

.. include:: spec/search.rst

.. include:: spec/register_port.rst

Word widths
-----------

==============================  ==========================================================
Quantity                        Width and reason
==============================  ==========================================================
raw sample                      10-bit I and Q, from the channel estimator
coefficient                     16-bit I and Q, Q2.14, so gains up to 2 and phase fully
calibrated sample               12-bit I and Q, clipped to +-2047 so that every product
                                stays under 2^23
product y_i conj(y_j)           24-bit magnitude plus sign per component
accumulator                     32-bit I and Q; 256 << s snapshots fit before a halving
count                           24 bits, saturating; two loads are at most 33 ms apart,
                                which is under 230,000 snapshots
exponent                        5 bits
Jacobi matrix                   24-bit, scaled by the trace to under 2^22 so that every
                                eigenvalue fits with one bit to spare
eigenvector element             16-bit I and Q, Q1.14, passed to the search
manifold element                8-bit I and Q
==============================  ==========================================================

Halving bound: the largest product component is 2 x 2047^2 = 8,380,418, under
2^23. After k snapshots at exponent s an accumulator is bounded by k x 2^(23-s),
and the window is halved before n reaches 256 << s, so no accumulator exceeds
256 x 8,380,418 = 2,145,387,008, which is under 2^31 - 1 with about 2 million to
spare for the rounding of the halvings.

Clocks
------

==============  ===========  ==========================================================
Clock           Period       Use
==============  ===========  ==========================================================
core_clk        8.138 ns     everything but the register port, four times 30.72 Msps
reg_clk         25 ns        the register port's capture and handshake registers
scan_core_clk   40 ns        core_clk's port in scan shift
scan_reg_clk    40 ns        reg_clk's port in scan shift
==============  ===========  ==========================================================

core_clk and reg_clk are asynchronous. The only crossing is the register port's
four-phase handshake (Register port crossing). Its request and acknowledge pass
through two-flop synchronizers, and the address, write data and read data are held
stable while they are crossed. In the timing constraints these paths are bounded by
a maximum delay of one core period without clock latency, and their hold checks are
removed, because the data is stable for at least two destination cycles before
it is sampled.

Register groups that load under an enable (the calibration coefficients, the
lane operands, the Jacobi matrix, the search registers) are behind integrated clock
gates (sg13g2_slgcp_1) whose test enable is scan_en. In scan shift every gate is
open and test_mode holds both internal resets inactive. The modes are timed by case
analysis on scan_en and test_mode.

The block is flat, with one sign-off level, so the sign-off command's timing of
the whole layout is also the flat timing of the block. There is no hierarchy whose
budgets could disagree with it.

SRAM timing and the early clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 bank macros set the tightest paths in the block. At the slow corner
(1.08 V, 125 C) their read data leaves A_DOUT 7.16 to 7.58 ns after A_CLK, so a
read is captured in a register at the pin edge with nothing else in that cycle.
With a late derate of 5% and 250 ps of setup uncertainty, a read that shares its
clock arrival with the capture register would have::

    8.138 - 0.25 - 1.05 x 7.58 - 0.15 (setup) - 0.10 (wire) = -0.32 ns

So the SRAM clock pins hang on early branches of the tree, one for each macro
type, each with a lead of its own over the registers' mean arrival at the slow
corner. The 1024x64 macros take a lead of about 1.3 ns at slow, which leaves
about 1 ns for the capture register's place and the tree's skew. Each other
type's lead is set in the same way from its own read and input paths at
8.138 ns. Their reads are shorter: the 512x64's data leaves A_DOUT 6.42 to
6.56 ns after A_CLK, and the table's and the eigenvector store's in about 5.3 ns,
so they need no lead for the read and take what their input hold at the fast
corner needs: 1.0 ns for the 512x64 and the table and 1.1 ns for the store. On
the routed base the leads are 1.225, 0.995, 1.030 and 1.114 ns at slow (runs,
Release 1.6, Leads by macro type).

The lead costs the macro inputs: A_MEN and A_WEN need up to 0.97 ns of setup on
the 512x64 and the 1024x64 alike, which leaves 8.138 - 0.25 - 1.3 - 0.97 = 5.6 ns
in front of a 1024x64 macro. Every macro input comes from a register beside its
pins, decoded a cycle ahead where it needs logic, so that the input path is a
clock-to-output and a wire. The lead also covers the input hold, which is up to
1.05 ns on A_DIN at the slow corner and 0.41 ns at the fast corner: seen from a
register on the late branch it falls below zero once the lead passes about
0.7 ns at the slow corner and 0.3 ns at the fast corner, so no delay cells are
needed on the macro inputs.

The 1024x64 banks are accessed in consecutive cycles, 24 of every 36, and the
macro's Liberty has no arc for the time from one access to the next. That holds
only within the bounds on the macros' clock slew and A_DOUT load that the
accumulation schedule gives (Accumulation schedule, Bank map). A 512x64 access
takes 6.48 ns after its clock at the slow corner by the datasheet, 6.83 ns with
the late derate, which fits in the cycle at 8.138 ns. Bank 4 and the manifolds
still keep release 1.5's schedules, with a free cycle after every access
(Accumulation schedule, Search), and an assertion in the 512x64 wrapper checks
it in every simulation.

Resets
------

Each clock domain has its own active-low reset with asynchronous assertion and
synchronous release through a two-flop synchronizer. A core reset alone clears the
core (the coefficients, the windows and the table through the post-reset clear,
the registers, the search and the report stream) and invalidates the manifold. A
register port reset alone clears only the port's handshake registers. The exact
outcomes at the ports are in the interface page (Resets).

The release of each synchronizer reaches its flops through a buffer tree sized
for its fanout, as a clock tree is (eight loads a buffer, about 1,100 flops on
core_clk), with no register stage, so scan shift is unaffected and every flop
sees the release in the same cycle.

Each reset must be held low for at least four cycles of its own clock (33 ns for
core_rst_n, 100 ns for reg_rst_n). Assertion acts at once on every flop, so one
cycle would clear the state. The four cycles cover the two synchronizer stages
that must see the reset before it is released, with a cycle of margin on each
side. The handshake needs no longer reset, because its other side never waits for
a reset to end: the register side waits for the core's done level to fall before
it accepts a new request, and the core side ignores requests until its clear is
done.

Memories
--------

================================  =====  ======================================================  ===================
Macro                             Count  Use                                                     Size (um)
================================  =====  ======================================================  ===================
RM_IHPSG13_1P_1024x64_c2_bm_bist  4      covariance banks 0 to 3, 8 words a cell                 784.48 x 336.46
RM_IHPSG13_1P_512x64_c2_bm_bist   1      covariance bank 4, 4 words a cell                       784.48 x 191.34
RM_IHPSG13_1P_512x64_c2_bm_bist   2      manifold A (antennas 0 to 3) and B (4 to 7)             784.48 x 191.34
RM_IHPSG13_1P_256x32_c2_bm_bist   1      count and exponent of each cell                         416.64 x 118.78
RM_IHPSG13_1P_64x64_c2_bm_bist    1      eigenvectors, and part of the raw window during a load  784.48 x 64.36
================================  =====  ======================================================  ===================

Every macro stands behind a wrapper (aoa_sram_1024x64, aoa_sram_512x64,
aoa_sram_256x32, aoa_sram_64x64) that ties A_DLY high as the datasheet asks,
sets the bit mask to all ones and ties the BIST inputs off. The macros' places
and orientations are given under Floorplan.

Floorplan
---------

Utilization is the standard-cell area without fill, plus the macro area, over the
core area. The nine macros take 1.606 mm2:

====================  =====  ===================  ==============
Macro                 Count  Size (um)            Area (mm2)
====================  =====  ===================  ==============
1024x64               4      784.48 x 336.46      1.056
512x64                3      784.48 x 191.34      0.450
256x32                1      416.64 x 118.78      0.049
64x64                 1      784.48 x 64.36       0.050
====================  =====  ===================  ==============

Release 1.6's outline was first sized from the synthesis, grown to a routed
area as release 1.5's grew (x 1.25), and then fixed from the derivative's
routed layout (runs, Release 1.6, Floorplan and outline). The three macro
columns with the west margin and the two gaps take 2,723 um, so the core's
width is held at 5,787 sites (2,777.76 um), which leaves an east margin of
54 um, and the height follows from 56% with the ECO's allowance. The production
ECO may add up to 1,500 cells, taken here as the largest delay cell
(sg13g2_dlygate4sd3_1, 16.3 um2), which is 0.024 mm2.

================================  ==========
Area                              mm2
================================  ==========
macros                            1.606
standard cells, routed base       1.014
ECO allowance                     0.024
production revision, total        2.645
================================  ==========

At 56% the production core needs at least 2.645 / 0.56 = 4.723 mm2, which is
450 rows at this width. That layout stood at 56.02% with the allowance, 0.02
point over, so the core is 451 rows by 5,787 sites, 2,777.76 x 1,704.78 um
(4.735 mm2, 1.63:1), and with the 15 um inset the outline is 2,808.48 x
1,735.02 um (4.873 mm2). The base sits at 55.33% and at 55.85% with the full
allowance, which the floorplan check holds under 56% on the routed base. The
placed design gains about 0.5 point to routing, so the floorplan check holds a
placed design to 56% less 0.5 point of growth and 0.5 point for the ECO, plus or
minus 1 point, and a routed one to 56 +- 1%.

The floorplan follows the data flow. Snapshots enter on the west edge, the banks
fill the south band, the engine sits in the center and east, and the manifold
banks and the reports are in the north.

=========================  ================================================================================================================================================================
Region, south to north     Contents
=========================  ================================================================================================================================================================
Row S1 (core edge)         banks 0 to 2 (1024x64), pins up into channel CS
Channel CS (172 um)        bank-local logic of all five banks
Row S2                     bank 3 (1024x64) and bank 4 (512x64, level with the top of bank 3), pins down into CS; the eigenvector store at the foot of the third column, pins up
Center band                calibration and lanes west beside the snapshot pins, the sequencer and table over gap 1, the register core under the corridor, the Jacobi engine east and over the store
Row N1 (core edge)         manifold A, a corridor of 450 um, manifold B, all with pins down
=========================  ================================================================================================================================================================

The eigenvector store stands in the free third column of row S2, facing the
Jacobi engine above it. On the east edge of the center band, as the first
floorplan had it, the engine sat on both sides of it and its nets overflowed the
narrow inset east of it. Bank 4, 145 um shorter than a 1024x64 bank, stands
level with the top of bank 3, so that channel CS is taller under it. The banks'
bit-cell arrays reach to within 0.025 um of the macro edge on Metal2, so no two
macros abut.

Since the macros block Metal1 to Metal4, the product and return buses cross the
south band only through the margins and the gaps between the bank columns. The
widths below are the ones the flow uses, each checked against the global
route's congestion map (runs, Release 1.6: the derivative's study and first
layout, Floorplan). Every macro pin register is placed beside its pin before
global placement and held there.

==================  ==========  ============================================================================
Channel             Width (um)  Use
==================  ==========  ============================================================================
west margin         130         scan_en, test_mode and chain 0's scan pins, and the buses of bank column 0
bank gaps (2)       120         product and return buses of the three bank columns
east margin         54          what is left of the width; the east buses pass through the third column of S2
channel CS          172         bank-local logic of all five banks
table channel       110         the sequencer's side of the table; at 100 um a track was over at its pins
corridor            450         north pins, the reg_clk port registers and the report register
==================  ==========  ============================================================================

The corridor holds only the north pins, the reg_clk port registers and
synchronizers, and the report register, so that it keeps free sites.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps
running east to west and TopMetal1 straps running north to south. The TopMetal1
straps are the block's supply pins, which the chip joins from TopMetal2. Metal5
straps also cross each macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
Static IR drop is held to 3% per rail, fed from the TopMetal2 crossings.

Scan and test
-------------

Every flop is a scan flop. Eight chains are stitched by location after global
placement: chains 0 to 6 carry the core_clk flops and chain 7 the reg_clk flops,
so that no chain mixes clocks. No chain ends on a synchronizer's first stage.
scan_out is gated by scan_en, so it is constant in normal operation.

Each core_clk chain takes a column of the die with a seventh of the flops and
loops through it, up the west half and back down the east half, so that both of
its ends lie at the bottom of the column. Its scan_in and scan_out then stand on
the south edge in the opening of bank row S1 nearest to those ends (the west
margin, either gap between the bank columns, or the east margin), since the
banks of row S1 block the lower layers along the rest of the edge. Chain 7
loops through the corridor from the north, and its pins stand on the north edge
of the corridor, next to reg_clk. scan_en and test_mode stay in the west
margin. So no scan port net crosses the block, and each chain's pins follow its
ends rather than a fixed order.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later functional
change can be made in the metal and via layers alone, on masks that keep every
base layer. The spares are added at layout, not in the RTL, so the RTL, the
synthesis count and the mutant draw stay the function's.

What a change needs
~~~~~~~~~~~~~~~~~~~

The changes that such a block usually needs after tape-out are small, and each
one sits in one unit. We plan for these:

==========================  ====================================================================  ==========================================
Unit                        Likely change                                                         Cells it takes
==========================  ====================================================================  ==========================================
register core               a control or status bit with its read-back in the read mux            a flop, an AND-OR into the read mux
sequencer                   a gate in a slot or clear term                                        a NAND, NOR or AND-OR, an inverter
Jacobi and search control   a changed stop or threshold compare, a forced state bit               a gate in the term, sometimes a flop
calibration and lanes       a mux on a data bit, an inverted polarity                             an AND-OR with an inverter, an inverter
banks (channel CS, gaps)    a changed enable or a delayed strobe                                  a gate, a flop
any unit                    a longer wire to the spare and back                                   a buffer
==========================  ====================================================================  ==========================================

An island therefore holds one cell of each type below. The flop is the block's
own scan flop with asynchronous reset. The gates are the control cells that
synthesis uses most. The AND-OR-invert a22oi alone stands 7,494 times in the
routed base, and with the inverter it makes a 2:1 mux. A buffer for a longer
wire is the NAND with its inputs joined, followed by the inverter. All have
drive 1, which covers the distance rule below.

==================  ====================  ===========  ====================================
Type                Cell                  Area (um2)   Use
==================  ====================  ===========  ====================================
flop                sg13g2_sdfrbpq_1      63.50        a register bit
and-or              sg13g2_a22oi_1        10.85        a read-mux bit, a 2:1 mux, a term
nand                sg13g2_nand2_1        7.26         a term, half of a buffer
nor                 sg13g2_nor2_1         7.26         a term
inverter            sg13g2_inv_1          5.44         polarity, a mux select
tie                 sg13g2_tielo x 2      14.52        the gates' inputs and the flop's D
island              7 cells               108.86
==================  ====================  ===========  ====================================

The ten tied inputs of an island share two tie cells, so no tie net has more
than the kit's fanout limit of 8.

How much
~~~~~~~~

The spares come out of the headroom that the outline leaves under 56% with
the ECO's full allowance. The utilization figure of the floorplan check and of
sign-off counts every standard cell but fill at its LEF area. The area ledger's
Liberty areas read about 1,500 um2 more for the same cells. With release 1.1's
figures:

==============================================================  ============  ============
Area (um2)                                                      LEF           Liberty
==============================================================  ============  ============
core at 56%                                                     2,864,846     2,864,846
macros                                                          1,751,104     1,751,104
ECO allowance, 1,500 x 16.33 (the largest delay cell)           24,494        24,494
routed base of release 1.1                                      1,081,012     1,082,536
headroom for spares                                             8,236         6,712
==============================================================  ============  ============

We take about 7,000 um2 at most, and the stage that places the islands stops if
they would take more. The cover below needs 63 islands of 108.86 um2 (6,858
um2, 0.63% of the standard-cell area and 0.13 point of utilization), which
leaves about 1,400 um2 of the headroom for a rebuilt layout whose clock tree and
repair will not come out to the same area as release 1.1's.

Where
~~~~~

Islands go wherever standard cells sit. We measured the distance from every
standard cell of release 1.1's routed base to candidate islands placed by a
greedy cover (islands of 108.86 um2). Distances are Manhattan, since that is
what the wire of a change will run, and a cell is served only by an island in
its own band (south band, center band, north row outside the corridor,
corridor), because the banks between them block Metal1 to Metal4. With these
bands:

==================  =======  ===========  ============  ===============
Cover radius (um)   Islands  Area (um2)   Largest (um)  95th pct. (um)
==================  =======  ===========  ============  ===============
200                 84       9,144        211           176
250                 61       6,640        255           220
280                 49       5,334        291           252
300                 47       5,116        306           265
==================  =======  ===========  ============  ===============

A cover at 200 um would take more than the whole headroom and leave nothing
for the rebuilt layout.

So the rule is that every standard cell lies within 300 um (Manhattan, 212 um on
a diagonal) of a spare of each type. It follows from the wire and slew that a
change adds at 122.88 MHz. A change reaches from the logic to the spare and
back, and a drive-1 spare then drives up to about 360 um of routed wire (300 um
with a fifth more for detours). At about 0.2 fF/um by sign-off's extraction and
5 fF of pins, that is 77 fF, which gives a transition of about 0.5 ns at the
slow corner, with 0.4 ns in hand under the production limit of 0.9 ns, and about
0.4 ns of delay against the 8.138 ns period. At 200 um it would be 0.34 ns. A
change that needs more reach takes the NAND and inverter as a buffer.

The placement stage covers the cells with a radius of 260 um, so that the
legalized and routed layout still meets 300 um, with the cells that repair, the
trees and the port buffers add later. Those are expected where few cells stand
after global placement: in the bank gaps and margins of the south band, which
are kept free for the buses until then, in the corridor beside the north pins,
and, since release 1.5, in the holes of the center band, where the register
tree's root and a leaf buffer once landed 301 to 305 um from a spare. There
every place over a row is covered, not only the places that hold cells. Release
1.5 covers at 240 um with 73 islands (7,947 um2), within the 8,200 um2 of LEF
headroom. No island stands within 50 um of the core edge, where the port buffers
are, and each island takes the least crowded 20 um bin next to the one that the
cover chose, so that legalization pushes few cells aside. Cells of the control
logic (the register core, the sequencer, and the engine's and the search's own
control and registers) count twice in the cover, so the islands lean towards
them. The corridor is a band of its own, and its islands join its fence group.

Clocks, resets, scan and ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is an ordinary scan flop on the clock of the logic around it:
core_clk, or reg_clk in the corridor, on the clock net itself, not behind a
clock gate. The spares are placed after global placement and before the chains
are stitched and the tree is built, so the tree drives them and the chains
include them, and the floorplan and scan-shift checks hold unchanged. Its reset
pin goes to its clock's own reset, the net that resets most flops of that
clock, which the domain's reset synchronizer drives. A register bit added later then resets with the logic around it, as the
interface page's reset outcomes ask of every control register, and the change
rewires only D and Q. Its D input is tied low, so with the reset the flop holds
0, and its Q drives only the next scan input. The spare gates' inputs go to the
island's tie cells and their outputs stay open.

Keeping them
~~~~~~~~~~~~

Every spare's name starts with ``spare_``. They are created after global
placement. Supplies and ties are joined first, and only then are the spare
gates, their tie cells and tie nets set dont_touch. A dont_touch flop would stop
the tree builder, so the spare flops stay free: they are protected by their
placement status (firm, from the detailed placement on) and by their names,
which the flow's own lists leave out. Repair, recovery, the production ECO and
the fill never use, size, move or remove a spare, and the spare-cell report
shows it. In the production ECO the flops are held with the other flops, and its
frozen check covers the spare flops as clock-tree sinks and the spare gates as
logic.

Sign-off needs no entry for spares, because they drive nothing that the
function reads. We try this on a placed layout with spares before the full
layout: structure, equiv, rtl, gatesim, crossings, power and electrical, and the
result stands in the run record of release 1.2.

A metal-only change
~~~~~~~~~~~~~~~~~~~

Each revision is changed on its own released layout, which is the change's
frozen start. The production ECO is never run again on a changed base, because
that would change the production revision's base layers. The change's stage
takes the released database, rewires the spares' inputs and outputs, routes only
the changed nets, and adds no fill and no antenna diode. Its sign-off
configuration holds ``[frozen] keep = ["base_layers", ...]`` with the changed
layers, and equivalence against the synthesis of the changed RTL.

No layout database is committed, so such a change starts from a clean rebuild,
which must give the released layout's base layers exactly. The run record of
each release gives a digest of each revision's cells, their places and
orientations, and the fill, and the clean rebuild compares its own against it.

As built in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The first such change is CTRL.cal_hold. The starts are release 1.3's layouts,
rebuilt in a checkout of its commit under build/ by its own Makefile, the
production one by release 1.3's own ECO, so the present tree's RTL and bench
can carry the change. The change is a table of pin moves (flow/calhold_patch.tsv)
taken from the starts' own spare report, and the stage that applies it routes
only the changed nets, in a scratch session in which every other net is held
as special wiring, then splices their wiring into the start's DEF.

The register core's only island within reach (island 3) has two outputs that
unchanged Metal2 wires cover, so the table uses its flop, NAND and NOR, and
island 25's AND-OR-invert, inverter, NAND and flop, about 330 um away. The bit is
held in two spare flops with the same D input, one for the read-back and one for
the hold multiplexer and the leg to the calibration, so that no output drives
both long legs. The gate at the pilot's start, and the buffer into the pilot
flag's multiplexer, are island 11's NOR, NAND and inverter. Each leg was laid
out on the spare report and its transition computed on the routed layout (runs,
Release 1.4). Because the full synthesis of the changed RTL restructures logic
that the change does not touch, sign-off compares the changed layouts with an
incremental synthesis: release 1.3's, with the changed registers' cones from the
full synthesis, which the equivalence checker proves equal to the changed RTL.

Power
-----

Power is judged in the sustained phase of the workload run, where the engine
decomposes cells while snapshots arrive one a frame. That is how the block runs
in the scanner. The rest of the run (the manifold load over the register port,
idle waits and the drain) is left out, because it would dilute the figure with
cycles in which the snapshot units stand still. The testbench prints the phase
as ``FIGURE sustained_start_ns`` and ``FIGURE sustained_end_ns``, and sign-off's
power check takes these names as its window, so a run that keeps another
timeline still gets its own phase. On the final netlist of release 1.2, as on
the RTL, the window runs from 372,907 to 609,457 ns of an 811,957 ns run.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power ledger (``make power-ledger``) sums sign-off's power of every instance
by the final netlist's clock connectivity. For release 1.2's base, at the typical
corner, it gives the figures below. The whole-run column is from the clean
rebuild of release 1.2 with that release's bench, and the window column from the
recorded run with the present bench (runs, Power window).

======================================  ======  ==========  ===========
Class                                   Cells   Whole run   Window
                                                (mW)        (mW)
======================================  ======  ==========  ===========
core_clk flops on the ungated tree      2,059   10.42       10.98
reg_clk flops                           87      0.14        0.15
flops behind the 119 gates              7,256   3.32        8.87
clock buffers: trunk                    122     2.47        2.47
clock buffers: ungated leaves           301     3.81        3.81
clock buffers: gate feeds               76      0.99        0.99
clock buffers: below the gates          1,250   0.67        1.77
clock gates                             119     0.25        0.29
logic                                   40,244  1.88        4.86
timing-repair buffers                   5,030   0.90        2.77
spare cells                             441     0.32        0.32
macros                                  13      0.84        5.63
port, hold and scan buffers, ties       3,611   0.01        0.02
total                                           26.00       42.93
======================================  ======  ==========  ===========

In the window the block draws 42.93 mW, 65% more than the whole run's 26.00 mW.
The units that snapshots pace are busy there in nearly every cycle: the lane's
three gates are open in every cycle and the Jacobi multiplier's in 70% of
cycles (31% over the whole run). The macros' figure is an estimate that grows
with the square of the access rate, because sign-off takes the probability of
an access as the product of the enable pins' duties, as if they were
independent. The covariance banks' enables are high 3.4 times as often in the
window, and their power is 4.67 mW there against 0.58 mW over the run. The
macros are not gated, so the plan does not rest on that figure. The ungated flops cost about the same in both,
5.3 uW each, because nearly all of it is the internal power of the clock pin,
whatever the data does. They are the register core's configuration, counters
and read data, the report register, the sequencer, the nine bank pipelines and
read registers, and the Jacobi engine's and the search's control. In the window
their values change in under 5% of cycles for most groups. Together with their
301 leaf buffers they draw 14.8 mW, a third of the block.

Release 1.2 drew 0.81 mW more than 1.1 over the whole run (runs, Power window).
The spare flops' own clock pins take 0.32 mW and the tree rebuilt for their 63
extra sinks 0.50 mW. No register group of the function changed by more than
2 uW.

Clock gating
~~~~~~~~~~~~

Release 1.3 gates the register groups that hold their value in most cycles. The
gates are written in the RTL through aoa_clock_gate, each on a group of
registers in one module. Inside the gated clock each register keeps its own
load condition as it is now, and the gate's enable is the OR of those
conditions, plus the reset term below. Many of these registers load in every
cycle today and hold their value only because of the states the block can
reach: the sequencer's delay lines copy registers that change only at frame
cycles 0 to 4 and 6, the table and bank read registers copy macro outputs that
change only after a read, and the peak finder's operand slot follows a slot
counter that is 0 whenever it is idle. For these the gate removes edges at which
the value would not change, which holds only from reset, and the proof below
starts there. The figures are from the workload run on the RTL (``make load-rates``,
over the same window) and the ledger's window power.

==================  =========================  ======  ======  =====  =======  ======  ========
Gate                Module                     Gates   Flops   mW     Reset    Open    Saving
                                                                      term     rate    (mW)
==================  =========================  ======  ======  =====  =======  ======  ========
reg_settings        aoa_reg_core               1       198     1.05   yes      0.000   1.35
reg_manifold_word   aoa_reg_core               1       74      0.39   no       0.000   0.50
reg_rdata           aoa_reg_core               1       32      0.17   no       0.002   0.21
reg_counters        aoa_reg_core               1       96      0.49   yes      0.028   0.62
rpt_words           aoa_rpt_out                1       128     0.67   no       0.000   0.87
sched_frame_head    aoa_cov_sched              1       125     0.61   yes      0.167   0.67
sched_frame_end     aoa_cov_sched              1       61      0.30   yes      0.028   0.38
sched_load          aoa_cov_sched              1       41      0.21   yes      0.004   0.27
sched_host          aoa_cov_sched              1       35      0.19   yes      0.000   0.24
sched_clear         aoa_cov_sched              1       20      0.11   yes      0.000   0.13
bank_read_held      aoa_cov_bank               9       576     2.77   no       0.113   3.20
jacobi_sequence     aoa_jacobi                 1       47      0.22   yes      0.043   0.28
jacobi_sort         aoa_jacobi                 1       27      0.14   no       0.000   0.18
music_search        aoa_music                  1       116     0.61   yes      0.160   0.66
music_peaks         aoa_music_peaks            1       32      0.16   yes      0.142   0.18
power_control       aoa_music_power            1       12      0.06   yes      0.015   0.08
sched_return        aoa_cov_sched              1       51      0.33   yes      0.003   0.41
bank_port           aoa_cov_bank               9       180     1.17   yes      0.444   0.71
total                                          34      1,851   9.66                    10.94
==================  =========================  ======  ======  =====  =======  ======  ========

The enables, in the present RTL's signals:

* reg_settings: ``start & write``, or the FETCH state (cov_q and the manifold
  address's increment load there).
* reg_manifold_word: ``start & is_man_hi``.
* reg_rdata: ``start``, COEF_WAIT, or FETCH with a covariance or table read done.
* reg_counters: ``snapshot_accepted | report_sent | cell_loaded``.
* rpt_words: ``in_valid | skid_valid``.
* sched_frame_head: frame cycles 0 to 4 and 6. sched_frame_end: ``frame_last``.
* sched_load: an active or granted load, its clear, ``readout_next``, or a load
  request at a frame start.
* sched_host, sched_clear and sched_return: the OR of their own request and valid
  flops.
* bank_read_held: ``stage2_valid``, or stage 1 of the sequencer's read-back.
* bank_port: a clear, a hit of either command, or a valid pipeline stage.
* jacobi_sequence: ``last_step``, ``load_pivot``, or the REQUEST, ARRIVE and SCALE
  states. jacobi_sort: the SORT state.
* music_search, music_peaks and power_control: a busy state or any of their
  valid and done flops.

The saving of a gate with F flops, window power P and open rate e is taken as,
in uW::

    P (1 - e) + F / 8 x 12.7 (1 - e) - (1.8 + 3.6 e) - (2 + 10 e) - 1.6

that is, the flops' clock power and their share of leaf buffers (3.81 mW over
301) while the gate is closed, less the gate itself (1.8 uW closed to 5.4 uW
open, from the present gates), a buffer below it for the 150 ps slew at the
clock pins, and one more sink on an ungated buffer to feed it. That last term
is too small. The present gates hang on buffers of their own, 76 gate feeds at
0.99 mW, 8.3 uW a gate, because a gate on a leaf would put its flops a subtree
behind the leaf's other flops. The expected power below takes 8.3 uW a gate. The fanout limit
of 8 holds on clocks, so a group needs one leaf buffer for every eight flops
whether it is gated or not. With that overhead a gate pays only on about eight
flops or more that are closed most of the time. The calibration's nine control
flops, open a third of the time, would save 32 uW and stay as they are.

The last two rows differ from the others. bank_port holds sram_addr and the
write's halve and alone bits, and sched_return holds the read-back pipeline's
cycle, bank and word. Today these registers load in every cycle, with values
that nothing reads until their stage is valid. Gated, they keep older values
in those cycles, so the block's outputs stay the same but those registers do
not. The read-back word is also taken into return_entry when a covariance read
of an entry above 35 is skipped (cov_skip), but the loader reads return_entry
only with return_valid. These rows are proved at the outputs (below), and they
are gated after the others.

Enable timing
~~~~~~~~~~~~~

A gate's output clock reaches its flops through the buffers below it, so the
gate itself is clocked ahead of its flops by that subtree, about 0.3 to 0.5 ns at
the slow corner. Its enable is launched by a flop on the ordinary tree and must
settle before the gate's clock rises, so it has less than a period, and the
gate's own setup comes off that too. Every enable above comes from a register or
from shallow logic, a state decode or a four-bit compare, in the gate's own
module. The one longer path is sched_load's load request from the Jacobi engine,
which crosses from the east of the center band to the sequencer in the
south-west, about 1.5 mm. It is launched from a register, and the flow's timing
checks it like any other path to a gate's enable pin.

bank_read_held clocks the capture registers at the SRAM pin edge, on the tightest
paths in the block (SRAM timing and the early clock branch). Their gate stands in
the late part of the tree, with the flops, so the read keeps its capture time.
Its enable is ``stage2_valid`` and stage 1 of the read-back, both registers.

Gates during reset
~~~~~~~~~~~~~~~~~~

A gate in front of flops with an asynchronous reset also opens while that reset
is asserted: its enable is ORed with the inverted synchronized reset of the
module, as the coefficient and sort gates already are. In simulation an
asynchronous reset that is held from time 0 acts only at a clock edge, which a
closed gate would withhold, so MIN_COUNT would read 0 rather than 1 after
power-up (review finding 20). Registers without a reset keep their own enable
only. That matters for the register core's read data and the held manifold word,
which stay stable across a core reset (Register port crossing), and for the
report words and the bank read registers.

What stays ungated
~~~~~~~~~~~~~~~~~~

About 200 core_clk flops stay on the free clock. The Jacobi engine's control,
state, step and subspace counter (86 flops) and its multiplier tags (54 flops,
whose enable would be open 83% of the time) change in nearly every cycle while a
cell runs. The frame counter and its slot decode (18 flops) change in every
cycle. The macros' enable and write flops (18) would gate on their own value.
The synchronizers, the reset synchronizers, the handshake flops of the snapshot
and report links, the register core's access state machine, and flops of one or
two bits stay as they are. So do the reg_clk flops (87, 0.15 mW), most of which
cross or sample every cycle.

The lane and the Jacobi multiplier are already gated, and their gates are open
in every cycle and in 70% of the window's cycles. Gating them again saves
nothing. The 63 spare flops stay on the ungated clock (Spare cells), at
0.32 mW, so that a later change can use them without a new gate. Once the groups
around them are gated, they keep leaf buffers of their own: on release 1.2's
layout 36 leaves would drive nothing but spare flops (0.54 mW in the window),
and 48 of the 63 spares stand more than 100 um from the nearest flop that stays
ungated, so the tree cannot merge them. The macros' 5.6 mW is their own
access power, which only fewer accesses would lower.

The tree
~~~~~~~~

Each gate's flops are clustered under it by the tree builder, which builds a
tree for every gated net, and the gate is placed beside its flops by the
placer, since its output net joins them all. A closed gate then stops its leaf
buffers too. The nine bank gates of each kind sit in their banks' pipelines in
channel CS and the center band's bank margin. Each gate hangs on a feed buffer of
its own above the leaves, as the present gates do, so that its flops are not a
subtree behind the flops of a shared leaf.

Expected power and goal
~~~~~~~~~~~~~~~~~~~~~~~

By the model the gates save 10.94 mW of the 42.93 mW in the window. Their feeds
cost 0.23 mW more than the model's sink term (34 gates at 8.3 uW), and the
leaves kept for spare flops 0.54 mW, which leaves about 32.8 mW. Without the
last two rows the saving is 9.82 mW, the feeds 0.16 mW and the spare leaves
0.37 mW (24 leaves), about 33.6 mW. The goal for release 1.3 is 34.0 mW in the
window, 8.9 mW below release 1.2. It leaves 1.2 mW for what the model still
leaves out (the rebuilt tree and repair buffers that move with the placement),
or 0.4 mW if the last two rows stay ungated. A trial clock tree on the gated
netlist, judged by the power ledger, confirms the goal before the RTL of
release 1.3 is frozen. The function, the
outline, the spare-cell rule, the production ECO's rules, and the timing and hold
margins stay as in release 1.2.

Proving the gated RTL
~~~~~~~~~~~~~~~~~~~~~

Each gated module is proved equal to its release 1.2 RTL by sequential
equivalence, with each gate read as its registers' load enable. A Yosys script
builds a miter of the two copies, flattened, with scan_en held at 0. Registers
are paired by name and asserted equal in every step, and every output is
compared. Each flop on a gate's clock becomes a flop on the free clock that
loads when the gate's enable is true, and an asynchronous reset acts only at an
edge of the flop's own clock, as in the testbench when the reset is held from
time 0. That edge reading is what finds a missing reset term. A second proof by
the equivalence checker compares the gated netlist with the present module's
netlist (clears at the edge), which is proved equal to the present RTL.

For a gate whose registers hold only in reachable states (the delay lines, the
read registers, the peak finder's slot), a miter that starts from any equal
state fails: the sequencer's acc_cell_late[2] differs at frame cycle 5 from a
start at frame cycle 2 with acc_cell unequal to frame1_cell, and the peak
finder's operand_slot from a start with slot 3 while idle. So the miters start
from reset, with the registers that have no reset equal and free, and are
proved by abc pdr, which finds its own invariants. Where pdr does not decide,
the invariants it needs (for example, slot is 0 whenever the peak finder is
idle) are proved on release 1.2's RTL by induction and assumed in the miter.
Every module's proof also runs on a copy with one enable term dropped, which
must fail.

The method was tried on the manifold address of aoa_reg_core (10 flops) in a
scratch copy, from any equal start state, since that register needs no
invariant (``make gating-trial``, 17 s). The gated copy is proved equal by
both readings of the gate (the kit cell's latch function under SBY's multiclock
mode, and the enable reading), each by abc pdr and by k-induction, and by the
equivalence checker. ``make gating-trial-fault`` shows every method rejecting a
copy without the step term, and the edge readings rejecting a copy without the
reset term. Read as a level, as silicon acts, the reset needs no gate term, so
only the edge reading holds the rule. With the gate open during reset, the
register would load at the edge where the reset ends unless that release meets
recovery, so the proof takes the release as timed. core_rst_sync_n leaves its
synchronizer on a core_clk edge, and that path stays timed.

To see how run time grows, present modules were proved against themselves with
their own gates: the Jacobi matrix (1,536 register bits, 36 gates) in 1 s by
k-induction with the enable reading, the lane (201 bits, eight products) in 2 s,
where pdr and the clock reading ran past 900 s. Both copies had the same gates
there, so these runs show run time, not whether an enable needs an invariant.
The release therefore uses the enable reading, one miter a module, by
k-induction where the registers need no invariant and by pdr from reset where
they do, with the equivalence checker beside it.

The installed tools do not prove everything the table above asks for:

* The miter refuses modules that hold a written memory model: aoa_cov_bank,
  aoa_cov_sched and aoa_music. Their macros will be cut out, each replaced by a
  register that takes a free value only at a read, the same in both copies,
  with the macro's pins compared as outputs. The table and bank read registers
  rely on that holding between reads. This was not tried.
* bank_read_held's enable takes stage 1 of the sequencer's read-back, which
  reaches each bank through a new input. In a miter of aoa_cov_bank alone that
  input is free, and a read whose stage-1 flag is low captures nothing, so the
  nine banks are proved with the sequencer, in aoa_accumulator.
* bank_port and sched_return keep registers whose values differ while unused,
  so they cannot be paired by name. They are proved at the outputs alone, with
  the macro pins compared only in cycles where the macro is enabled. If that proof
  does not close, the two rows stay ungated, which costs 1.1 mW of the saving.
* The gates' own timing and the scan path through them are left to sign-off's
  timing and the scan shift check.

Where a module is not proved, what stands in is the released testbench, locked,
on the RTL and on the netlists from random starts, and sign-off's equivalence of
the gated netlist with the gated RTL. That module's equivalence then stays an
open item, and the record says which modules were proved and which were not.

As built in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has 25 of the 34 gates, on 1,671 flops. The nine bank_port gates
were built for the first trial layout and taken out again. Their flops spread
over up to 730 by 580 um, between the SRAM pins and the bank pipelines, so each gate
drove a long net and reached its flops up to 0.5 ns after their scan
neighbours, which took 280 more hold cells. Open in 44% of cycles, the nine
gates saved only 0.35 mW. sched_return is built. The register core's read data
and manifold word, the sequencer's frame-end flops with a reset and the sort
registers have no hold mux, because their load condition is their gate's
enable.

Every gate's measured open rate equals the probe's within 0.0004. Both
revisions draw 32.74 mW in the window, against the 32.8 mW expected with all
34 gates and 33.6 mW without the last two rows. The 25 gates save 0.7 mW less
than the model gives them, 0.5 mW of it in the bank read registers' subtrees,
and the clock trunk gave back 0.97 mW that the model left out (runs, Release
1.3).

Every gated module is proved equal to release 1.2's RTL by the method above
(``make gating-proofs``, with 15 wrong copies in ``make gating-proofs-fault``).
The macros were cut out as planned, and the banks are proved with the
sequencer. sched_return's registers closed at the outputs, with return_entry
compared only while return_valid is high, and a second proof shows that the
Jacobi engine, its only reader, ignores return_entry while return_valid is low.
The miters start from reset and do not cover a core reset in mid-run, for which
the locked testbench's reset runs stand in. The equivalence checker's reading
was not run for the modules (runs, Release 1.3, Proofs).

The gates' subtrees add about 2,200 um2 of clock buffers. With the ECO's full
allowance the outline then stands at 56.12% (release 1.2: 56.04%), which stays
open.

A faster speed grade (release 1.5)
----------------------------------

Release 1.5 runs core_clk at 153.6 MHz (6.510 ns), five times the sample rate,
in release 1.4's outline. Everything that the host sees stays as it was: the
register map, the report words, reg_clk at 25 ns, scan shift at 40 ns, the port
budgets in nanoseconds and the throughput in core cycles. The part is built at
one lane. Release 1.4 stays the 122.88 MHz part, built from its own commit.

A trial synthesis of release 1.4's RTL at 6.510 ns met the period after the
tree stage's repair and on the routed layout, but it took 17,250 um2 more cell
area, which put the routed base at 56.02% (runs, Release 1.5, Study). The RTL
changes therefore aim at taking logic out of the long paths rather than adding
stages, and each was costed from the area ledger first:

- retimed selects in the search's projection sum and power, the calibration's
  operands, the CORDIC iteration and the Jacobi engine's matrix reads, and
  one-hot lane selects from the sequencer;
- every macro input from a register beside its pins;
- rpt_ready taken only into registers, with the word on offer and a parked word;
- the 512x64 access rule below, and at one lane a bank sum split over two cycles
  in 16-bit halves, which holds 16 product bits instead of 48;
- no stage in the Jacobi engine's shared multiplier (a stage costs two cycles a
  rotation, 560 a cell at the sweep clamp, against 3,055 left).

The cell budget moves by 4 cycles (28,949 at the sweep clamp). The clear after a
core reset takes about 1,020 cycles instead of 520.

At two and three lanes the accumulation schedule is release 1.4's (D = 3 and 2),
which puts accesses to one macro in adjacent cycles and is valid only at
122.88 MHz; the access check in the wrapper is built only at one lane.

The flow is release 1.4's, with these changes for the faster clock:

- each macro type has its own early clock branch and lead (SRAM timing and the
  early clock branch), and before the tree each macro clock pin takes its lead
  as an ideal latency, so that placement and the first repair do not buffer
  reads that the tree mends;
- each reset release is a buffer tree (Resets), sized on the placement and again
  on the global routes;
- the spare cells cover at 240 um, within 8,200 um2 (Spare cells), and islands
  are kept ten rows inside their band where rows run on across a band's edge;
- spare flops keep their size through repair.

The faster clock raises every clock and data edge by a quarter, so release 1.4's
32.75 mW becomes about 40.9 mW, against a goal of 43.0 mW. The first 1.5 base
drew 45.26 mW. The split bank sum had put two 17-bit adders in each of the nine
banks straight on the lanes' product bus, which changes in every cycle, and the
macro pin registers (finding 30) had added 129 flops on the free-running tree.
So the bank's low adders see the product only in the cycle that uses it (an AND
with stage3_valid), each half of the write data loads once an access, and four
more gates hold registers that nothing reads between their loads:

========================  ==============================================  =====================
Gate                      Registers                                       Opens on
========================  ==============================================  =====================
bank command (9)          stage words, lanes and mode bits                a command in flight
bank address (9)          sram_addr                                       an access
store address             macro_addr of the eigenvector store             a read or a write
store data                macro_wdata of the eigenvector store            a write
========================  ==============================================  =====================

Each of these registers is read only in the cycle after the one in which its
stage hands it on, so a gate that opens at every hand-over keeps the block's
outputs as they were. The gating proofs (Clock gating) cover the new gates:
the accumulator's reference takes the split write data, so that the banks
differ in their gates alone, and the store's pin registers are don't-cares
that the macro reads only for an access (address) or a write (data).

A derivative with 1K-word covariance macros (release 1.6)
---------------------------------------------------------

Release 1.6 is a cost-down derivative at 122.88 MHz (core_clk 8.138 ns). Its
covariance moves from nine 512x64 macros to four 1024x64 macros and one 512x64
macro, because the part's cost follows its die area, and a 1024x64 macro holds a
bit in 4.03 um2 against 4.58 um2 in a 512x64. Everything the host sees stays
release 1.5's: the function, the ports, the register map, the report words and
the throughput in core cycles (one snapshot in 36 cycles, at most 32,000 cycles a
cell), and so does the post-reset clear's length. The port budgets in
nanoseconds are release 1.4's, and reg_clk and the scan clocks keep their
periods. The RTL is release 1.5's with this bank organization. Releases 1.4 and
1.5 stay buildable from their own commits, and the derivative has no 153.6 MHz
grade, because a 1024x64 read (7.16 to 7.58 ns at the slow corner) does not fit
a 6.510 ns cycle.

=======  =====  =======================  ===============  ==========
Macro    Count  Use                      Size (um)        Area (um2)
=======  =====  =======================  ===============  ==========
1024x64  4      covariance banks 0 to 3  784.48 x 336.46  1,055,785
512x64   1      covariance bank 4        784.48 x 191.34  150,102
512x64   2      manifold A and B         784.48 x 191.34  300,205
256x32   1      table                    416.64 x 118.78  49,488
64x64    1      eigenvector store        784.48 x 64.36   50,489
=======  =====  =======================  ===============  ==========

That is 9 macros and 1,606,069 um2, against 13 macros and 1,751,104 um2 in
release 1.5. Other splits were weighed. Five 1024x64 macros would save only
31,000 um2 over nine 512x64. Two 2048x64 macros and a 512x64 would save more,
but the 2048x64's data leaves 9.0 to 9.5 ns after its clock at the slow corner,
more than a cycle, and each would serve 16 entries of every snapshot, 32 reads
and writes a frame, where a macro with a two-cycle access takes at most 18.

The lane takes entry e in cycle e of the frame, and the bank that holds it reads
it in cycle r, leaves r + 2 to the loader and the register port, and writes it in
r + 4, as in release 1.5. A 1024x64 bank holds eight entries of a cell and is
busy in 24 of the 36 cycles, the 512x64 bank in 12. The map from entries to banks
must keep each bank's reads, loader slots and writes in different cycles, and it
must also suit the bank's pipeline, which holds a read's old sum until the high
halves of its sum are formed, three cycles after the read. Two reads of one
bank one cycle apart would write the first entry with parts of the second's sum,
although every slot stays distinct. The map therefore puts bank 4 on cycles 0,
9, 18 and 27, which keeps release 1.5's nine-cycle pattern and the 512x64's gap
check, and every 1024x64 bank's reads at least three cycles apart (Accumulation
schedule, Bank map). The accumulation model checks its rules, and the pipeline
model checks it with the banks' read and write-data registers in it, together
with a broken map that fails (Protocol models). The same-cell forward, the
halving and the loader's handover are unchanged.

A 1024x64 bank takes accesses in consecutive cycles, which its Liberty has no arc
for. That is allowed only with its clock lead (SRAM timing and the early clock
branch) and with its clock slew and A_DOUT load held to the bounds of the bank
map, and the SRAM clock report gives both figures for every 1024x64 macro.

The block is built at one lane only, because a 1024x64 bank would need 24 slots
in the 18- or 12-cycle frame of two or three lanes, and elaboration rejects
those lane counts.

The post-reset clear stays a full clear of every covariance word and the table,
so no word from before a reset can be read. A 1024x64 bank takes its 1,024 clear
writes in consecutive cycles, and the 512x64 bank its 512 every second cycle as
before. clear_busy falls at the same count as in release 1.5, the first frame
starts while the last clear writes are in flight, and snap_ready rises about
1,016 cycles after the reset's release, within the interface's bound. The first
bank access of any kind comes well after the bank's last clear write
(Accumulation schedule, Post-reset clear).

The power goal is 34.0 mW in the sustained window, release 1.4's 33.0 mW plus
1.0 mW for the 1024x64's larger access energy (91.8 and 110.9 pJ a read and a
write at the typical corner, against 68.9 and 80.0 pJ) less the four bank
pipelines that go. Sign-off's estimate does not scale so. It charges each
enabled state of a macro at every clock edge with the product of its enable
pins' duties, and a 1024x64 bank's A_MEN, A_REN and A_WEN are each high twice as
often as a 512x64 bank's were, so its figure is about four times as large. With
A_MEN on every access and A_REN and A_WEN on reads and writes alone, the lowest
of the encodings that keep the function, a 1024x64 bank comes to 2.29 mW and
bank 4 to 0.48 mW, and the five banks with their pins to 9.9 mW, 5.3 mW more
than release 1.5's nine banks at the same clock. The derivative's other logic
draws 1.55 mW less than release 1.4's, so the block stands at about 36.6 mW, and
the goal stays open until the rest of the logic gives up another 2.6 mW (runs,
Release 1.6, Power). The figure is an estimate: by the Liberty's energies a
1024x64 bank draws about 5.5 mW in the window.

The outline, the macro places and the channels are given under Floorplan, and
each macro type's lead under SRAM timing and the early clock branch.

RTL freeze
----------

The RTL is frozen after the first full pass to GDS, at the last RTL change made
for that pass (the clock gates of the coefficients and the sort opened during
reset). The pass called for no further RTL change: its misses were in the
sign-off configuration and the layout. At freeze the testbench's runs cover more
than 90% of the RTL's lines and branches, and coverage joins the landing check.
The outline above is fixed from the frozen RTL's routed layout. From here on an
RTL change needs a reason from a report, a review or a failing test, given in its
commit, and the production-stepping ECO leaves the RTL unchanged.

Verification
------------

The specification and the bit-exact reference model come first. The model is
written in Python, one file per unit, and decides every rounding. The
accumulation protocol is model-checked in Murphi (Protocol models). The top-level
testbench is written from this page and the interface page alone, and its runs are
listed in the verification plan (Dinantian-AOA verification).
