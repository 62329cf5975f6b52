Base closure: shared tie cells, scan ports, and the outline again
==================================================================

A reading of the signed-off base at RTL freeze showed two things to fix before
the production stepping freezes its pins, flops, tree and outline. Tie cells
took about 7% of the cell area, one on every reset pin of a flop without a reset,
and the outline had been sized with them. And the worst slew of the block
(1.064 ns at slow with maximum RC) was a scan input wire from the south-west
corner to the first flop of a chain in the north of the die, since the chains
were cut from one serpentine over the whole die while all test pins sat in the
west margin.

Tie cells
---------

For global placement every load still gets a tie cell of its own, because one
tie net of 8,000 loads is what the timing-driven placer chained inverters
along. Once the loads have places, ``flow/global_place.tcl`` orders the loads of
each tie value along a serpentine of 20 um stripes and cuts it into groups of at
most 8 (the kit's fanout limit) within 80 um of half perimeter, and one tie cell
at each group's centre serves the group. Repair after placement still gives
every BIST and delay pin of a macro its own tie cell, so the 1,798 low ties
of the macros did not change.

Read on the routed layout of a544cd5 with sign-off's slow SPEF, the 10,973
tie-driven pins have a worst slew of 0.007 ns
(``u_jacobi.u_matrix.g_entry[31].g_off_diagonal.value[35]/RESET_B``), so the
slew failure of the single tie net did not come back. Of the tie cells, 629
drive 8 loads and 2,639 drive one (the macros' pins and isolated flops).

Scan ports
----------

``flow/scan_stitch.tcl`` now cuts the core_clk flops into seven columns of
equal flop count. Each chain runs up the west half of its column and back down
the east half, so both of its ends lie at the bottom of the column, in channel CS
or the bank rows' margins. Its scan_in and scan_out then move to the south
edge, into the opening of bank row S1 (west margin, either gap, east margin)
nearest to the first and last flop. Chain 7, the reg_clk flops of the corridor,
loops the same way from the north, and its pins move to the north edge of the
corridor, where reg_clk enters. The plan's pin table and the floorplan check
follow::

    scan stitch: scan_in[0] on the south edge at x = 138.24 um
    scan stitch: scan_in[1] on the south edge at x = 935.04 um
    scan stitch: scan_out[6] on the south edge at x = 2746.08 um
    scan stitch: scan_in[7] on the north edge at x = 1032.48 um
    ok   pins: every port on its side and layer

The floorplan check failed on the layout routed before this change
(``scan_out[7] is not on the north edge of the corridor``), which shows the new
rule at work. No scan port net crosses the block now. The block's worst slew is
1.046 ns on a data net (the enable of bank 6's write clock gate, at slow),
which the base keeps as designed. Tightening slews toward 0.9 ns is left to the production ECO.

Outline
-------

The routed cell area fell by about 0.045 mm2, so the outline was derived again at
56% from the routed layout (plan, Floorplan). A first route of the new flow in
the old outline gave 1.116 mm2 of cells, which led to a trial core of 5992 sites.
Routed in that core, the cells took 1.124 mm2, and with the macros and the
ECO allowance (1.124 + 1.751 + 0.025) / 0.56 = 5.179 mm2. That gives 6010 sites by
475 rows, 2884.80 x 1795.50 um (1.61:1). The final layout in it holds 1.130 mm2.

Banks S2 and S3
---------------

The layout above signed off on commit a544cd5, and so did its release run. The
kit's full DRC deck, run on its GDS outside sign-off for the release, then
found 3,864 Metal2 spacing markers (M2.b) in one line along the seam of rows S2
and S3. The banks of the two rows abutted, and the bit-cell array of each
(RM_IHPSG13_1P_BITKIT_TAP) reaches to within 0.025 um of the macro's edge, so
the two arrays stood 0.05 um apart against a spacing of 0.21 um::

    (2090.54,549.685;2090.74,550.415)  RM_IHPSG13_1P_BITKIT_TAP in bank 5 (R0)
    (2090.54,550.465;2090.74,551.195)  RM_IHPSG13_1P_BITKIT_TAP in bank 8 (MX)

Sign-off's deck treats the macros as black boxes and could not see it. Row S3
now stands one row height (3.78 um) above row S2 (``bank_spacing``), and the
floorplan check holds that spacing. The metal tables of the kit's deck on the
new GDS found no marker. Everything below is from the layout with that
change, commit 70cfda4, which is the final base.

Figures before and after
------------------------

Both columns are from ``make signoff`` with its recorded sign-off run, the first
on commit 94254f7 (runs, RTL freeze) and the second on commit 70cfda4. Setup is
at slow, hold at fast in both modes, with 40 ps of hold uncertainty.

=====================================  ==================  ==================
Figure                                 RTL freeze          Base closure
=====================================  ==================  ==================
tie cells (tiehi + tielo)              10,972 (9,174 +     3,887 (2,089 +
                                       1,798)              1,798)
tie cell area                          79,630 um2          28,210 um2
standard cells, routed, without fill   1,173,456 um2       1,130,467 um2
outline (um)                           2945.28 x 1837.08   2915.52 x 1825.74
die area                               5.411 mm2           5.323 mm2
utilization, base (with allowance)     55.5% (56.0%)       55.6% (56.1%)
setup slack, slow, func                +0.656 ns           +0.920 ns
hold slack, fast, func and shift       +0.113 ns           +0.105 ns
worst slew, slow                       1.064 ns (scan_in)  1.046 ns (data)
hold buffers, share of cell area       1,208, 0.81%        2,223, 1.65%
global-route overflow                  25 gcells           38 gcells
IR drop, worst rail                    0.14%               0.10%
power, workload                        25.1 mW             24.8 mW
DRC markers (main deck), LVS           0, clean            0, clean
=====================================  ==================  ==================

With the full allowance of 1,500 ECO cells the outline would sit at 56.1%,
0.1 point over the target, because the routed area of the final layout came
out 0.4% above the one that the outline was derived from. The production
revision as built holds 55.6% (runs, Production-stepping ECO).

The verdict of the recorded run::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=5.323e+06 core_area_um2=5.1797e+06 cell_area_um2=1.1305e+06
    power_mw=24.754 setup_slack_ns=0.92043 hold_slack_ns=0.10535 ...

The own checks of the same ``make signoff`` passed: clock report (core_clk skew
0.178 ns and mean insertion 2.044 ns at slow, SRAM lead 1.141 ns slow and
0.469 ns fast), hold-buffer share 1.65%, floorplan check on the routed layout
at 55.6%, scan shift through all 8 chains and 9,402 flops, the four-state reset
check on the RTL and on the routed netlist, and each deliberate fault of those
checks.

Worst paths
-----------

The ten worst setup endpoints at slow in func and the five worst hold endpoints
at fast in each mode, from the slack rows of sign-off's own timing report
(``timing/MODE/CORNER/sta.tsv``) of the recorded run on 70cfda4. What dominates
each family was read from sign-off's ``setup.rpt``, and, on a544cd5, from
OpenSTA ``report_checks`` on the same kind of layout, SPEF and constraints.

=====  ==================================  ============================================  ===========  =========  =====================================================
Check  Start                               End                                           Unit         Slack      Dominated by
=====  ==================================  ============================================  ===========  =========  =====================================================
setup  u_music.select_aq[3]                u_music.projection_re[2][23]                  search       +0.920 ns  operand select decode and fanout (1.5 ns, buf_1 strings), multiplier array and final add
setup  u_music.select_aq[2]                u_music.projection_re[0][22]                  search       +0.942 ns  same family
setup  u_music.select_aq[2]                u_music.projection_re[0][23]                  search       +1.008 ns  same family
setup  u_music.select_aq[3]                u_music.projection_re[2][22]                  search       +1.014 ns  same family
setup  u_music.select_aq[3]                u_music.projection_im[0][23]                  search       +1.015 ns  same family
setup  u_music.select_aq[2]                u_music.projection_re[0][21]                  search       +1.029 ns  same family
setup  g_bank[6].u_bank.stage3_halve       g_bank[6] write_data[27]                      bank 6       +1.048 ns  halve select fanout, 32-bit ripple add of the read-modify-write
setup  g_bank[6].u_bank.stage3_halve       g_bank[6] write_data[29]                      bank 6       +1.050 ns  same family
setup  u_music.select_aq[2]                u_music.projection_im[1][23]                  search       +1.059 ns  operand select and multiplier
setup  g_bank[6].u_bank.stage3_halve       g_bank[6] write_data[24]                      bank 6       +1.095 ns  halve select and ripple add
hold   u_reg_core.cal_shift[2]             u_calib antenna 5 value[26] (SCD)             calibration  +0.105 ns  scan link between neighbouring flops
hold   u_reg_core.manifold_write_data[48]  u_calib antenna 5 value[31] (SCD)             calibration  +0.106 ns  scan link
hold   g_bank[1] read_held[57]             g_bank[1] write_data[57] (SCD)                bank 1       +0.106 ns  scan link
hold   g_bank[1] read_held[55]             g_bank[1] write_data[55] (SCD)                bank 1       +0.110 ns  scan link
hold   u_sched.acc_shift[4]                g_lane[0].u_lane.k2[21] (SCD)                 lane 0       +0.110 ns  scan link
hold   the same five links                 as in func                                    as in func   +0.105 ns  scan links, shift (within 0.02 ps of func)
=====  ==================================  ============================================  ===========  =========  =====================================================

The setup paths fall into the families that the earlier layouts showed too. The
search's projections start at a one-hot operand select whose net timing repair
buffered with buf_1 strings, and end in the multiplier array and its final
adder. The covariance banks' read-modify-write adds the product to the word
read back, after a select (halve or alone) that fans out to all 64 bits and a
carry that ripples through about 20 a21o cells. On a544cd5 the bank family led
(+0.770 ns in bank 1), with the Jacobi engine's difference (a step decode into
a 25-bit subtract, +1.120 ns) and the calibration's operand select (+1.149 ns)
next. What we would try next, if slack were needed: take the buf_1 strings off
the select nets (remove_buffers on those names) and let repair_design build one
tree of larger buffers, which is worth about 0.5 ns in each family; then place
the bank-local registers of each bank closer to their macro pins. Neither is
needed at +0.920 ns.

All five hold endpoints are scan links, from a flop's Q to its neighbour's scan
input, which sign-off times in both modes. They hold 0.105 ns at 40 ps, so the
production stepping's 60 ps leaves them at about +0.085 ns. The first
functional hold endpoint is a lane's input register
(``g_lane[0].u_lane.shift_held[4]/D``, +0.113 ns).

Release run
-----------

``signoff run signoff/aoa.toml --release`` on the layout of a544cd5, from a
clean worktree of commit b4efe9b with the same build folder, passed::

    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 1151 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It did not see the Metal2 seam above, for the same reason as the recorded run.
The release run of the final base, and the kit's full deck and the stricter
antenna deck on both revisions, are recorded in runs, Release 1.0.
