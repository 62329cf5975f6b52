Placement of the RTL
====================

The RTL has been placed through detailed placement at the plan's outline
(2690.88 x 1689.66 um) since its first full compile. Scan flops are swapped in
after the grid, the chains are stitched after global placement, and design and
setup repair run before legalization, with ideal clocks. The last landing run
(``lanes1_gaps90``, one lane, 53,490 cells) placed with 0.58 ns of setup slack
at the slow corner, so the goal of no worse than about -0.4 ns is met with room
for the clock tree. The runs repeat exactly: the same RTL and settings on
other cores gave the same slack and the same congestion.

Channels of the south band
--------------------------

With the plan's channels (gaps of 40 um between the bank columns, a west margin
of 130 um, channel CS of 90 um) a global route of the placement left 1,227
gcells over capacity. Four fifths of the overflow was vertical, in the two gaps
beside rows S2 and S3, where the product and return buses of banks 0 to 5 cross
the south band. The rest was horizontal, along the top of row S3. The west
margin carried almost none of it, since the bus logic sits over the gaps.

We moved width from the west margin into the gaps and widened channel CS and the
table's channel. Each step was one run of the same RTL:

==========================================  =======  ============  ===============
Floorplan (west margin, gaps, CS, table)    Slack    Gcells over   Overflow tracks
==========================================  =======  ============  ===============
130, 40, 90, 60 um (plan)                   0.25     1,227         5,248
110, 60, 120, 80 um                         0.51     1,100         2,525
60, 90, 120, 80 um (flow)                   0.58     52            55
==========================================  =======  ============  ===============

The flow now uses the last one. The center band is 772 um tall with it, against
the plan's 790, and the east margin is 67 um. The plan's floorplan table should
take these widths.

Paths that bind
---------------

============================================  ======  ==============================================
Unit, start to end                            Slack   Worst path
============================================  ======  ==============================================
Jacobi control to CORDIC                      0.58    step[3] to u_cordic.y[23]
Jacobi control to Jacobi datapath             0.59    step[3] to difference[16]
covariance bank, write data                   0.77    g_bank[0] stage3_alone to write_data
covariance bank, SRAM read to capture         0.78    g_bank[8] A_DOUT to read_held[35]
MUSIC projection                              0.78    select_aq[5] to projection_im[1][22]
calibration                                   0.79    step[0] to operand_sum[0][15]
manifold banks, SRAM read to capture          0.79    u_manifold_b A_DOUT to word_b[15]
Jacobi operands to shared multiplier          0.80    operand_coef[0] to u_multiplier.low[31]
register port crossing (bounded path)         1.85    held_addr[1] to u_calib value[21]
============================================  ======  ==============================================

The Jacobi paths start at the step counter and decode it through some 50 gate
levels before the datapath registers. Decoding the step one cycle ahead, into
registered selects, would give the engine most of a period back. The SRAM reads
have no clock lead yet, and the early SRAM branch of the clock tree will add
about 1.1 ns to them. Hold misses of up to 0.69 ns are all on the SRAM data
inputs (A_DIN needs 1.05 ns of hold), which the same early branch covers. Setup
repair already pads 29 of them, which the clock tree stage should take out again.

Not yet checked
---------------

No run has gone past detailed placement, so detailed routing, its overflow and
DRC, hold at the fast corner and the clock tree's lead on the SRAMs are open.
The utilization item of the floorplan check fails (64.4% against 56%) until the
outline is fixed, because the cell area is 1.09 mm2 against the plan's 0.72 mm2.
