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

Read on the routed layout with sign-off's slow SPEF, the 10,973 tie-driven pins
have a worst slew of 0.007 ns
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
1.018 ns on a data net (``remap21992/D``, at slow), which the base keeps as
designed. Tightening slews toward 0.9 ns is left to the production ECO.

Outline
-------

The routed cell area fell by 0.048 mm2, so the outline was derived again at
56% from the routed layout (plan, Floorplan). A first route of the new flow in
the old outline gave 1.116 mm2 of cells, which led to a trial core of 5992 sites.
Routed in that core, the cells took 1.124 mm2, and with the macros and the
ECO allowance (1.124 + 1.751 + 0.025) / 0.56 = 5.179 mm2. That gives 6010 sites by
475 rows, 2884.80 x 1795.50 um (1.61:1). The final layout in it holds 1.126 mm2.

Figures before and after
------------------------

Both columns are from ``make signoff`` with its recorded sign-off run, the first
on commit 94254f7 (runs, RTL freeze) and the second on commit a544cd5 (this
record). Setup is at slow, hold at fast in both modes, with 40 ps of hold
uncertainty.

=====================================  ==================  ==================
Figure                                 RTL freeze          Base closure
=====================================  ==================  ==================
tie cells (tiehi + tielo)              10,972 (9,174 +     3,899 (2,101 +
                                       1,798)              1,798)
tie cell area                          79,630 um2          28,297 um2
standard cells, routed, without fill   1,173,456 um2       1,125,612 um2
outline (um)                           2945.28 x 1837.08   2915.52 x 1825.74
die area                               5.411 mm2           5.323 mm2
utilization, base (production)         55.5% (56.0%)       55.5% (56.0%)
setup slack, slow, func                +0.656 ns           +0.770 ns
hold slack, fast, func and shift       +0.113 ns           +0.102 ns
worst slew, slow                       1.064 ns (scan_in)  1.018 ns (data)
hold buffers, share of cell area       1,208, 0.81%        1,794, 1.28%
global-route overflow                  25 gcells           18 gcells
IR drop, worst rail                    0.14%               0.11%
power, workload                        25.1 mW             25.2 mW
DRC markers (main deck), LVS           0, clean            0, clean
=====================================  ==================  ==================

The verdict of the recorded run::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=5.323e+06 core_area_um2=5.1797e+06 cell_area_um2=1.1256e+06
    power_mw=25.171 setup_slack_ns=0.7695 hold_slack_ns=0.10192 ...

The own checks of the same ``make signoff`` passed: clock report (core_clk skew
0.230 ns at slow, SRAM lead 1.134 ns slow and 0.467 ns fast), hold-buffer share
1.28%, floorplan check on the routed layout at 55.5%, scan shift through all 8
chains and 9,402 flops, the four-state reset check on the RTL and on the routed
netlist, and each deliberate fault of those checks.

Worst paths
-----------

The ten worst setup endpoints at slow in func and the five worst hold endpoints
at fast in each mode, from the slack rows of sign-off's own timing report
(``timing/MODE/CORNER/sta.tsv``) of the recorded run. What dominates each path
was read from sign-off's ``setup.rpt`` for the first five and from OpenSTA
``report_checks`` on the same layout, SPEF and constraints for the rest.

=====  ==========================================  ===============================================  ===========  =========  =====================================================
Check  Start                                       End                                              Unit         Slack      Dominated by
=====  ==========================================  ===============================================  ===========  =========  =====================================================
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[30]                         bank 1       +0.770 ns  halve select fanout (1.2 ns of buffers), 32-bit ripple add (4.5 ns)
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[31]                         bank 1       +0.894 ns  same path, top bit
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[28]                         bank 1       +0.917 ns  same
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[29]                         bank 1       +0.923 ns  same
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[25]                         bank 1       +0.931 ns  same
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[26]                         bank 1       +0.933 ns  same
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[27]                         bank 1       +1.032 ns  same
setup  g_bank[1].u_bank.stage3_halve               g_bank[1] write_data[24]                         bank 1       +1.048 ns  same
setup  u_jacobi.control[59]                        u_jacobi.difference[24]                          Jacobi       +1.120 ns  step decode and its buf_1 chain (1.4 ns), 25-bit subtract
setup  u_music.select_ai[1]                        u_music.projection_im[0][22]                     search       +1.121 ns  operand select fanout (1.4 ns), multiplier array
hold   u_jacobi.u_matrix a_00 real_part[9]         u_jacobi.scale_raw[10] (SCD)                     Jacobi       +0.102 ns  scan link between neighbouring flops, func
hold   g_bank[6] write_data[32]                    g_bank[6] stage3_halve (SCD)                     bank 6       +0.102 ns  scan link, func
hold   u_jacobi.u_matrix a_00 real_part[7]         u_jacobi.scale_raw[4] (SCD)                      Jacobi       +0.105 ns  scan link, func
hold   g_bank[6] write_data[50]                    g_bank[6] product_held[41] (SCD)                 bank 6       +0.107 ns  scan link, func
hold   u_jacobi.u_matrix entry 28 value[40]        u_jacobi.u_matrix entry 25 value[40] (SCD)       Jacobi       +0.108 ns  scan link, func
hold   the same five links                         as in func                                       as in func   +0.102 ns  scan links, shift (within 0.01 ps of func)
=====  ==========================================  ===============================================  ===========  =========  =====================================================

The setup paths fall into three families. The covariance banks' read-modify-write
adds the product to the word read back, after a select (halve or alone) that
fans out to all 64 bits; the select's buffer tree is built of buf_1 strings from
timing repair, and the carry ripples through 20 a21o cells. The Jacobi engine's
difference and the search's projection start at a one-hot step or operand select
whose net repair also buffered with buf_1 strings, and end in an adder or the
multiplier array. The eleventh to fourteenth endpoints are the same families (the
calibration's operand select into its multiplier at +1.149 ns, bank 7 at
+1.181 ns). What we would try next, if slack were needed: take the buf_1 strings
off the select nets (remove_buffers on those names) and let repair_design build
one tree of larger buffers, which is worth about 0.5 ns on each family; then
place the bank-local registers of each bank closer to their macro pins. Neither is
needed at +0.770 ns.

All five hold endpoints are scan links, from a flop's Q to its neighbour's scan
input, which sign-off times in both modes. They hold 0.102 ns at 40 ps, so the
production stepping's 60 ps leaves them at about +0.082 ns. The first functional
hold endpoint is the eleventh, the subspace copy from the Jacobi matrix into the
search registers (``u_music.vectors[5]/D``, +0.110 ns).

Release run
-----------

``signoff run signoff/aoa.toml --release`` on the same layout, from a clean
worktree of commit b4efe9b with the same build folder, passed::

    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 1151 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check found no locked copy to compare with from that worktree; it
passes in the recorded run above. The one row of the pending list
(locked_cells) has a key of the project's own, which does not hold the release
open.

Not run by sign-off on this layout: the kit's extra DRC rules (left out above
10,000 cells), metal density, and the stricter antenna deck for the nets into
the SRAMs. Those deck runs are recorded with the production stepping.
