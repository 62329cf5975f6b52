Production-stepping ECO on the development base
===============================================

The production stepping holds hold uncertainty at 60 ps on every clock and the
transition of every core net at 0.9 ns, at every corner and in both modes. We
reach it with a script on the routed base (``flow/eco.tcl``, ``make eco``) that
sizes drivers, buffers long nets and adds delay cells where hold needs them,
and leaves the RTL, macros, pins, power grid, clock tree and flops as they
are. ``signoff/aoa_eco.toml`` signs the result off against the base.

This record was made on a development base: the routed layout of commit
``008b0d1``, copied to build/eco_dev/base before the base moved on. The ECO
will be run again on the final base, and the figures below will change with it.

==============================  ===================================================
Run folder                      What it holds
==============================  ===================================================
build/signoff/eco_before        sign-off (slack, electrical) of the base at the
                                production limits, and the parasitics the ECO reads
build/aoa_eco                   ``make eco`` on the development base
build/signoff/eco_dev           sign-off (slack, electrical, frozen, equiv,
                                placement, routing, antenna, goals) of the ECO
build/signoff/eco_before_40ps,  slack of the base and of the ECO at the base's
build/signoff/eco_after_40ps    40 ps, from a copy of the configuration with
                                REVISION set to base
build/signoff/eco_sdc_bind      the sdc check of that copy, which must fail
build/signoff/eco_full          the whole sign-off of the ECO
==============================  ===================================================

Worklist
--------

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

What the ECO does
-----------------

The script times both modes at the slow and fast corners in one session, on the
SPEF that the before run extracted, so its worklist is sign-off's.

Sizing comes first, because a stronger driver leaves the wire as sign-off
extracted it. Each driver on the worklist takes the smallest cell of the same
function that brings its net under 0.81 ns without pushing another net over.
Flops, macros and the clock network are held dont_touch and are never sized.
The scan_in port buffers are dont_touch so that repair keeps them, and they are
plain buffers, so they are sized with the mark lifted and set again. Sizing
mended 19 nets. The other 40 have drivers that the kit has in one size only
(a22oi_1, o21ai_1), flops, or the scan_out gates, which have no larger and2.
Those were buffered with a margin of 20%, the base's, because a new wire is only
estimated until it is routed. All other nets were held dont_touch meanwhile, so
that repair reached no net that sign-off passes. Repair sized the two scan_out
gates down when it put a buffer behind them, which is why 21 cells are resized
for 19 that the sizing step chose.

The hold step finds no endpoint under its margin of 20 ps in any scene, so it
adds nothing. It was tried once with a margin of 90 ps on the same base, where
it put 221 delay cells in front of capturing pins in two rounds and the layout
routed without a violation.

The fill is removed, every base cell that was neither added nor sized is LOCKED,
and the legalizer places the ECO's cells within 20 um in x and y. The nets of
the added, sized and moved cells lose their wires and are routed again. The
fill cells are named by row and site, so filling again gives every untouched gap
the same cells as before.

Results
-------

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

A second base
-------------

The same script was run on a later base, with shared tie cells, scan pins at the
chain ends and an outline of 2915.52 x 1825.74 um (build/eco_dev/base2, ``make
eco`` into build/eco_dev/aoa_eco2, before run eco_before2). With the scan pins
at the ends of the chains, the scan nets no longer reach the limit. Sign-off
finds 10 pins over 0.9 ns in each mode (worst 1.018 ns), and the script's
worklist is six data nets over the limit and 52 more within 10%. The ECO sized
15 drivers and added 43 buffers, moved 7 cells by at most 12 um, and ``make
eco-checks`` passed on it. Its sign-off (eco_dev2: slack, electrical, frozen,
equiv, placement, routing, antenna) passed, with hold at +0.0817 ns at fast
(+0.0819 before), setup at +0.7695 ns at slow and the worst transition at 0.825
ns.

Not checked
-----------

The hold step's delay cells were seen only in the trial with a 90 ps margin,
which was not signed off. The whole sign-off ran on the first development base
only, with the supply feed points of the later outline that the configuration
now includes. The goals check in eco_dev errs on the two testbench figures,
which that partial run does not measure. The kit's extra DRC rules and metal
density were not run, as for the base.
