Production-stepping ECO
=======================

The production stepping holds hold uncertainty at 60 ps on every clock and the
transition of every core net at 0.9 ns, at every corner and in both modes. We
reach it with a script on the routed base (``flow/eco.tcl``, ``make eco``) that
sizes drivers, buffers long nets and adds delay cells where hold needs them,
and leaves the RTL, macros, pins, power grid, clock tree and flops as they
are. ``signoff/aoa_eco.toml`` signs the result off against the base.

The figures here are from the final base (commit 70cfda4, signed off in runs,
Base closure). ``make eco`` and ``make eco-signoff`` ran on it at commit
2f36683, and the recorded sign-off is committed as 284d99c. The script was
developed on an earlier base, whose runs close this record, and was also run
once on the base of a544cd5 before banks S2 and S3 were moved apart.

==============================  ===================================================
Run folder                      What it holds
==============================  ===================================================
build/signoff/eco_before        sign-off (slack, electrical) of the final base at
                                the production limits, and the parasitics that the
                                ECO reads
build/aoa_eco                   ``make eco`` on the final base (logs/eco.log)
build/signoff/aoa_eco           the whole sign-off of the production revision,
                                with --record, and the own checks after it
==============================  ===================================================

Worklist
--------

At the production limits the final base fails only on transition. Electrical
finds 24 pins over 0.9 ns at the slow corner in each mode, and slack passes
with +0.085 ns of hold at the fast corner. The script lists every net within
10% of the limit (over 0.81 ns) on sign-off's parasitics: 64 nets, 9 of them
over 0.9 ns, all of the data class. Since the scan pins moved to the chain
ends, no scan port, reset, tie or SRAM net is near the limit. Some of the data
nets also carry a scan link, because a flop's Q feeds its logic and the next
flop's scan input, and two are clock gate enables::

    eco: slew worklist clock   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist tie     0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist scan    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist reset   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist sram    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist port    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist data   64 nets,   9 over 0.90 ns, worst 1.0501 ns on u_accumulator.g_bank\[6\].u_bank._0068_

=============================  =========  ====================================  ===================================
Class                          Over       Worst (slow corner, sign-off)         Done
                               0.9 ns
=============================  =========  ====================================  ===================================
clock nets                     0          0.24 ns (an SRAM's A_CLK)             nothing; the tree is frozen
scan_in, scan_out, scan_en     0          under 0.81 ns                         nothing
reset and tie nets             0          under 0.81 ns                         nothing
SRAM inputs                    0          0.245 ns at typ (A_DIN[47] of         nothing
                                          manifold B)
ports                          0          under 0.81 ns                         nothing
long data wires                9 nets,    1.046 ns (enable of bank 6's write    18 drivers sized (7 buf_1, 6 buf_2,
                               24 pins    clock gate), 1.026 ns (Jacobi         4 inverters, 1 or2), 46 nets
                                          operand_data[41])                     buffered
hold endpoints (60 ps)         none       +0.085 ns at fast (scan link into     nothing
                                          u_calib antenna 5)
=============================  =========  ====================================  ===================================

The first pins over 0.9 ns in the before run (24 in all)::

    u_accumulator.g_bank[6].u_bank.g_registered_write.u_write_gate.u_cell/GATE    0.900000    1.045988   -0.145988 (VIOLATED)
    u_accumulator.g_bank[6].u_bank.sram_write$_DFF_PP0_/D    0.900000    1.044984   -0.144984 (VIOLATED)
    u_jacobi.operand_data[41]$_DFF_P_/D     0.900000    1.025695   -0.125695 (VIOLATED)
    u_music._12393_/A                       0.900000    1.012056   -0.112056 (VIOLATED)
    u_accumulator.g_bank[3].u_bank.u_product_gate.u_cell/GATE    0.900000    0.960510   -0.060510 (VIOLATED)
    u_accumulator.g_bank[4].u_bank.product_held[13]$_DFF_P_/SCD    0.900000    0.958004   -0.058004 (VIOLATED)
    u_accumulator.u_sched._1676_/D          0.900000    0.933462   -0.033462 (VIOLATED)
    u_accumulator.u_sched.return_stage_select[6]$_DFF_P_/SCD    0.900000    0.914095   -0.014095 (VIOLATED)

Hold has no worklist at 60 ps: the closest endpoints are scan links, each
20 ps closer than at 40 ps (runs, Base closure, Worst paths).

What the ECO does
-----------------

The script times both modes at the slow and fast corners in one session, on the
SPEF that the before run extracted, so its worklist is sign-off's.

Sizing comes first, because a stronger driver leaves the wire as sign-off
extracted it. Each driver on the worklist takes the smallest cell of the same
function that brings its net under 0.81 ns without pushing another net over.
Flops, macros and the clock network are held dont_touch and are never sized.
The scan_in port buffers are dont_touch so that repair keeps them, and they are
plain buffers, so they are sized with the mark lifted and set again. On the
final base sizing mended 18 nets. The other 46 have drivers that the kit has in
one size only (a22oi_1, o21ai_1), or are flops. Those were buffered with a
margin of 20%, the base's, because a new wire is only estimated until it is
routed. All other nets were held dont_touch meanwhile, so that repair reached
no net that sign-off passes.

The hold step finds no endpoint under its margin of 20 ps in any scene, so it
adds nothing. It was tried once with a margin of 90 ps on the development base,
where it put 221 delay cells in front of capturing pins in two rounds and the
layout routed without a violation.

The fill is removed, every base cell that was neither added nor sized is LOCKED,
and the legalizer places the ECO's cells within 20 um in x and y. The nets of
the added, sized and moved cells lose their wires and are routed again. The
fill cells are named by row and site, so filling again gives every untouched gap
the same cells as before.

Results
-------

Both columns are sign-off's: the base from the before run at the production
limits (and from the base's recorded run for 40 ps), the production revision
from its recorded run.

=====================================  =============================  =============================
Figure                                 Base (eco_before)              Production (aoa_eco)
=====================================  =============================  =============================
hold slack at 60 ps, fast, func/shift  +0.0853 / +0.0854 ns           +0.0673 / +0.0673 ns
hold slack at 60 ps, slow, func/shift  +0.3337 / +0.3337 ns           +0.2920 / +0.2921 ns
hold slack at 40 ps, fast              +0.1054 ns (base run)          +0.0873 ns (60 ps figure
                                                                      plus the 20 ps)
setup slack at slow, func              +0.9204 ns                     +0.9204 ns
worst transition, slow                 1.046 ns                       0.806 ns
pins over 0.9 ns, each mode            24                             0
hold buffers                           2,223, 18,632 um2, 1.65%       2,223, 18,638 um2, 1.65%
cells added, resized, moved            none                           46, 18, 6
largest move                                                          11.3 um (bound 20 um)
nets routed again                                                     157 (129 by the script)
standard-cell area                     1,130,467 um2                  1,130,936 um2
utilization                            55.6%                          55.6%
IR drop, worst rail                    0.10%                          0.09%
power, workload                        24.75 mW                       24.76 mW
verdict                                electrical fails, slack        SIGNOFF PASS, 30 passed
                                       passes                         (eco_cells 64 of 1,500)
=====================================  =============================  =============================

The hold slack at 40 ps of the production revision is derived: hold uncertainty
subtracts directly from every hold slack, and the production revision was
signed off at 60 ps only. The ECO added no hold buffer; a hold buffer that it
sized accounts for the 6 um2.

Hold at the fast corner fell by 18 ps, to a scan link in bank 4
(``write_data[19]/Q`` to ``read_held[18]/SCD``), although the ECO added no cell
there. That link's net has the same wires in both DEFs, so the change comes
from the clock arrivals at the two flops. The incremental route can move the
wires of nets next to those that it routes again, clock wires among them, and
the frozen check compares the tree's cells, places and sinks, not its wires.
The link keeps +0.067 ns at 60 ps, and nothing else moved by as much.

The verdict of the recorded run::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        4 of 4 items passed
    figures: ... cell_area_um2=1.1309e+06 power_mw=24.758 setup_slack_ns=0.92041 hold_slack_ns=0.067298 ... eco_cells=64
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks after it passed: ``eco frozen: PASS`` (macros, flops, pins and
the grid's wires unchanged), ``eco moves: PASS`` (every moved cell within 20 um
and on sites free in the base) and ``hold share: PASS`` (1.65%). Each failed on
its bad input in ``make eco-check-faults`` (a flop moved one site, a Metal5
strap left out, a pin moved one track, a cell moved six rows, a cell moved onto
its neighbour, a hold list of every cell).

On the base of a544cd5, before banks S2 and S3 were moved apart, the same
script found six data nets over 0.9 ns, added 43 buffers, sized 15 drivers and
moved 7 cells, and that production revision signed off with hold +0.082 ns at
60 ps and a worst transition of 0.825 ns (recorded then, and replaced by the
run above).

The development base
--------------------

The script was written on the routed layout of commit 008b0d1, before the tie
cells were shared and the scan pins moved. There the base failed with 31 pins
over 0.9 ns, four of them on scan port nets of 2.5 to 3.7 mm, which the script
mended by sizing the scan_in port buffers and buffering the scan_out nets. The
figures of that run follow.

Worklist on the development base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the production limits the base fails only on transition. Electrical finds
31 pins over 0.9 ns at the slow corner in each mode, on 17 nets, and slack
passes with +0.093 ns of hold at the fast corner. The script lists every net
within 10% of the limit (over 0.81 ns) on sign-off's parasitics, which adds 42
nets that sign-off passes.

=============================  =========  ========  ====================================  ===================================
Class                          Over       Over      Worst (slow corner)                   Done
                               0.9 ns     0.81 ns
=============================  =========  ========  ====================================  ===================================
clock nets                     0          0         0.24 ns (an SRAM's A_CLK)             nothing; the tree is frozen
scan_in and scan_out nets      4          5         1.015 ns, scan_in[2] port buffer to   two scan_in port buffers buf_4 to
                                                    its delay cell (3.3 mm)               buf_8; scan_out gates 6 and 7
                                                                                          buffered, gate 4 sized
scan_en tree                   0          0         0.64 ns                               nothing
reset nets                     0          0         0.43 ns                               nothing
tie nets                       0          0         0.002 ns                              nothing
SRAM inputs                    0          0         0.33 ns (A_DIN)                       nothing
ports                          1          2         1.02 ns, snap_cell[2] input buffer    both input buffers buf_1 to buf_2
                                                    (buf_1, 886 um)
long data wires                12         52        0.995 ns, an a22oi_1 in u_music       14 drivers sized, 38 nets buffered
                                                    (282 um)
hold endpoints (60 ps)         none                 +0.093 ns at fast                     nothing
=============================  =========  ========  ====================================  ===================================

The counts over 0.81 ns and the worst figures of the classes that pass come
from the script's own timing. The nets over 0.9 ns, with the worst slew of each
in the before run:

==================================  ==========  ========================  ==========  =========================
Net                                 Slew (ns)   Driver                    Wire (um)   Done
==================================  ==========  ========================  ==========  =========================
net16175 (snap_cell[2])             1.020       sg13g2_buf_1              886         sized to buf_2
port_net16443 (scan_in[2])          1.015       sg13g2_buf_4, dont_touch  3,344       sized to buf_8
u_music._01547_                     0.995       sg13g2_a22oi_1            282         buffered
u_music._04043_                     0.994       sg13g2_a22oi_1            303         buffered
port_net16446 (scan_in[5])          0.992       sg13g2_buf_4, dont_touch  3,704       sized to buf_8
u_jacobi._06741_                    0.988       sg13g2_o21ai_1            408         buffered
u_accumulator._0236_                0.955       flop (read_held[43])      1,447       buffered
net14803                            0.947       sg13g2_inv_2              1,096       sized to inv_4
u_jacobi.u_off_gate._02_            0.934       sg13g2_o21ai_1            401         buffered
u_music._01609_                     0.933       sg13g2_a22oi_1            238         buffered
net15339                            0.931       sg13g2_buf_1              915         sized to buf_2
u_accumulator._1047_                0.918       flop (acc_valid)          664         buffered
net13281                            0.917       sg13g2_o21ai_1            266         buffered
u_accumulator._0157_                0.914       flop (read_held[28])      1,207       buffered
port_net16456 (scan_out[7])         0.913       sg13g2_and2_2             2,529       buffered
u_music._01606_                     0.911       sg13g2_a22oi_1            239         buffered
port_net16455 (scan_out[6])         0.901       sg13g2_and2_2             2,475       buffered
==================================  ==========  ========================  ==========  =========================

The scan_in nets are constant in the functional mode and are listed by
sign-off in both modes; the script lifts the case analysis while it works on
slew so that it sees them too. Hold has no worklist at 60 ps. The closest
families at the fast corner, from the script's own timing (the kit's Liberty on
sign-off's parasitics, which reads about 23 ps below sign-off), are
u_music.vectors at D (621 endpoints, +0.069 ns), the covariance banks'
read_held at SCD (596, +0.071 ns), u_jacobi.u_matrix at SCD (1,324, +0.073 ns),
u_accumulator.u_snap_in at D (106, +0.077 ns) and the rpt_data outputs (64,
+0.089 ns).

Results on the development base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =============================  =============================
Figure                                 Base (eco_before)              Production (eco_dev)
=====================================  =============================  =============================
hold slack at 60 ps, fast, func/shift  +0.0934 / +0.0934 ns           +0.0921 / +0.0921 ns
hold slack at 60 ps, slow, func/shift  +0.2921 / +0.2921 ns           +0.2917 / +0.2918 ns
hold slack at 40 ps, fast / slow       +0.1134 / +0.3121 ns           +0.1121 / +0.3117 ns
                                       (eco_before_40ps)              (eco_after_40ps)
setup slack at slow, func              +0.6556 ns                     +0.6559 ns
worst transition, slow                 1.020 ns                       0.812 ns
pins over 0.9 ns, each mode            31                             0
hold buffers                           1,208, 9,511 um2, 0.81%        1,208, 9,517 um2, 0.81%
cells added, resized, moved            none                           40, 21, 10
largest move                                                          18.9 um (bound 20 um)
nets routed again                                                     145 (129 by the script)
standard-cell area                     1,173,456 um2                  1,173,873 um2
utilization                            55.54%                         55.54%
verdict                                electrical fails, slack        slack, electrical, frozen,
                                       passes                         equiv, placement, routing,
                                                                      antenna pass; eco_cells 61
                                                                      of 1,500
=====================================  =============================  =============================

The hold buffer share is the base's hold list with the ECO's (empty) one,
counted by ``make eco-hold-share``; a hold buffer that the ECO sized (hold21578,
buf_2 to buf_4) accounts for the 6 um2. The fill lost 197 cells and gained 179,
and 190,000 fill cells are unchanged. Two runs of ``make eco`` on the same base
gave byte-identical DEFs.

The own checks on this layout pass: ``make eco-checks`` (macros, flops, pins and
the grid's wires unchanged; every moved cell within 20 um and on sites free in
the base; the hold buffer share), and ``make eco-check-faults`` shows each of
them failing on its bad input (a flop moved one site, a Metal5 strap left out, a
pin moved one track, a cell moved six rows, a cell moved onto its neighbour, a
hold list of every cell). The copy of the configuration with REVISION set to
base fails the sdc check on all four clocks (0.04 ns of hold uncertainty, at
least 0.06), so the named clock entries bind.

The whole sign-off of the ECO (eco_full) passed 30 checks, with rebuilt,
levels and faults not applicable, and failed only on record, because
runs/signoff.csv has no row for aoa_eco yet. That row is written with --record
on the final base.

Not checked
-----------

The hold step's delay cells were seen only in a trial on the development base
with a margin of 90 ps (221 delay cells in two rounds, routed without a
violation), which was not signed off, since no endpoint needs one at 60 ps.
The script times with the kit's Liberty, while sign-off reads the flow
platform's cell Liberty and SRAM views, so the script reads setup about 0.3 ns
and hold about 23 ps below sign-off. Its margins cover that, and the same holds
for the whole flow. The kit's extra DRC rules, metal density and the stricter
antenna deck were run on both GDS outside sign-off (runs, Release 1.0).
