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
core_clk                      122.88 MHz, from the same PLL output as the channel
                              estimator, since the snapshot link is synchronous to it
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
TopMetal1 strap of the same net that it crosses. That gives 456 feed points on
VDD and 468 on VSS, and sign-off computes the block's static IR drop from exactly
those points, against the limit of 3% on each rail. A coarser TopMetal2 grid or
fewer vias must be checked again.

The block drives and loads its ports as a neighbour built from sg13g2_buf_4
with 20 fF of wire. Every port is registered inside, so there is no path from an
input to an output.

Bring-up sequence
-----------------

1. Release both resets. STATUS.ready rises about 520 core cycles later, once the
   covariance banks and the table are cleared. Until then reg_ack stays low and
   snap_ready stays low.
2. Write the calibration reference (CAL_REFERENCE) and the loop shift (CAL_SHIFT),
   and optionally the starting coefficients (CAL_COEF).
3. Load the 1,024 manifold words: write MAN_ADDR once, then MAN_DATA_LO and
   MAN_DATA_HI for each word, since MAN_ADDR advances by itself.
4. Set CTRL.manifold_valid and CTRL.enable in one write.
5. Program MIN_COUNT, SWEEPS, OFF_THRESHOLD and SRC_THRESHOLD as the survey needs.
   A change takes effect from the next cell that the engine starts.

After any core reset, repeat steps 2 to 4, because the reset clears the
coefficients and CTRL.manifold_valid.

Hand-off views
--------------

Each revision is delivered as GDS, a gate-level netlist, a LEF abstract, a
Liberty timing model at the three corners, SPEF and the SDC of each mode. The
block pins are on Metal5 at the edges named in the specification's floorplan,
and its supply pins are the TopMetal1 straps.
