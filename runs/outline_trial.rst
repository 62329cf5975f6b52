Trial outline from the whole-block synthesis
============================================

At the plan's first outline (core 2660.16 x 1659.42 um) the one-lane placement
sat at 64.4% utilization, so the floorplan check's utilization item failed on
every run. The outline was derived again from the placed cell area of
``lanes1_gaps90`` (1.091 mm2) and the growth still to come, and the core is now
6016 sites by 478 rows (2887.68 x 1806.84 um, outline 2918.40 x 1837.08 um). The
arithmetic is in the plan (Floorplan).

Growth to routing
-----------------

We sized the growth with a trial clock tree on the ``lanes1_gaps90`` placement
(fanout of at most 8, skew held to 0.3 ns), setup repair with propagated clocks at
the slow corner, and hold repair at the fast corner. The trial was run by hand
and is not part of the flow. The SRAM inputs were left out of hold repair, since
the early SRAM branch is meant to cover them, and that branch was not built::

    [INFO CTS-0018]     Created 1819 clock buffers.
    [INFO CTS-0901]  Latency 1697.9 - 1991.4 ps, skew 293.5 ps, largest slew at a register 112.6 ps
    TRIAL tree: before 1091245 um2 in 62408 cells after_tree 1118993 um2 in 64241 cells
                after_setup 1119969 um2 in 64368 cells
    [INFO RSZ-0046] Found 360 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 966 hold buffers.
    TRIAL hold: after 1134036 um2 in 65334 cells

Setup slack after the tree was 0.45 ns at the slow corner. The tree came to
0.028 mm2, repair after it to 0.001 mm2 and hold repair to 0.014 mm2. With
0.010 mm2 kept for repair on routed parasitics, routing adds about 1.0 point of
utilization in the new core, and the ECO's 1,500 cells another 0.5.

Channels
--------

The width beyond the three bank columns and the added height were shared out in
six runs of one netlist (the RTL of the commit before the Jacobi step change):

=======================================  =====  ============  ===============
West margin, gaps, CS, table (um)        Slack  Gcells over   Overflow tracks
=======================================  =====  ============  ===============
130, 120, 120, 80 (A)                    0.57   84            127
160, 135, 120, 80 (B)                    0.65   70            115
100, 150, 120, 80 (C)                    0.49   177           351
130, 120, 150, 100 (D, the flow)         0.59   17            19
160, 135, 150, 120 (E)                   0.64   106           143
130, 120, 150, 120 (F)                   0.73   25            26
=======================================  =====  ============  ===============

In A, 59 of the 84 gcells were horizontal, in the table channel at the east end
of the table, on the sequencer's and the banks' nets. A wider table channel and
channel CS (D and F) cleared them. Giving the margin and the gaps more width at
the cost of the east margin (B, C and E) did not help, and gaps of 150 um with a
west margin of 100 um were the worst. The flow takes D. The figures move by a few
tens of gcells from one setting to the next, so the small differences between D
and F are not significant.

Landing run
-----------

``outline_trial`` is the flow from synthesis through detailed placement on the
RTL with the Jacobi step decoded a cycle ahead (52,619 cells, 9,402 flops), on 8
threads pinned to cores 0 to 7:

==========================  ==================  ==================
Figure                      ``lanes1_gaps90``   ``outline_trial``
==========================  ==================  ==================
setup WNS (ns)              0.58                0.67
setup TNS (ns)              0.00                0.00
hold before the tree (ns)   -0.69               -0.70
gcells over capacity        52                  2
overflow tracks             55                  3
cell area (um2)             1,091,245           1,082,355
utilization                 64.4%               54.3%
floorplan check             utilization fails   passes
==========================  ==================  ==================

The paths that bind are spread over the units, and none is short of the clock:

====================================  =====  ==========================================
Unit                                  Slack  Worst endpoint
====================================  =====  ==========================================
MUSIC projection                      0.67   projection_im[1][22]
Jacobi control                        0.72   control[60]
covariance bank, SRAM read            0.73   g_bank[0] read_held[20]
CORDIC                                0.73   u_cordic.z[20]
manifold banks, SRAM read             0.75   word_b[51]
calibration                           0.76   operand_sum[0][15]
====================================  =====  ==========================================

The Jacobi paths from the step counter, which bound the last runs at 0.58 ns, no
longer lead. The hold misses are still the SRAM data inputs, left to the clock
tree stage. The placement picture (``doc/images/placement.png``) follows the data flow.
By the median position of each unit's cells (from the die's south-west corner), the
snapshot input sits at the west pins (x 49 um), calibration (x 581, y 1251 um) and
the lanes (x 557, y 926 um) west in the center band, the sequencer beside the
table (x 1128, y 990 um), the search north of the center (x 1419, y 1433 um), the
Jacobi engine east (x 2245, y 1089 um) and the bank logic in the south band. The
north-east corner beside manifold B stays mostly empty at this utilization.

The picture is now drawn at 1600 pixels and scaled to 800. In the larger outline
a cell is under a pixel high at 800, and the viewer then drew no cells at all.

Not yet checked
---------------

The trial's tree had no early SRAM branch, and its hold repair left out the SRAM
inputs, so both figures are estimates until the clock tree stage exists. The 966
hold buffers came from 360 endpoints that missed by up to 0.94 ns at the fast
corner, which we have not sorted by cause. Scan shift mode was not part of the
trial. Detailed routing, its DRC and the routed utilization window are still
unrun. The SRAM figures rest on the macros' abstract and Liberty views and are
estimates.
