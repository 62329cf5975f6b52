Spare cells (release 1.2)
=========================

Release 1.2 keeps 1.1's RTL and outline and adds spare cells for a later change
in the metal and via layers alone. The bench first got the four tests that the
second mutant draw asked for (runs, Mutants). The spares are placed by a new
stage, ``flow/spares.tcl``, after global placement, as the plan's Spare cells
section describes. All layout runs below used eight threads on cores 0 to 7.
The trials ran in a build folder of their own with the same flow, and each
started again from the spare stage.

Trials of the spare stage
-------------------------

Ideas were judged at global route and on the routed base with the project's own
checks. Only the last two trials went through full sign-off.

=====  ==========================================================  =======  =========  ======  ==========  =================  ==============
Trial  Change                                                      Islands  Spares     Hold    Overflow    Cells, LEF (um2)   Largest
                                                                            (um2)      cells   (gcells)                       distance (um)
=====  ==========================================================  =======  =========  ======  ==========  =================  ==============
1      islands of six gates with a buffer, cover at 280 um         46       5,425      722     40          1,094,914 (ledger) not measured
2      spare resets on the domain reset instead of the nearest     46       5,425      722     40          the same           not measured
       flop's
3      spare flops joined to the tree's leaves after it is built   46       5,425      511     55          1,094,773          not measured
4      no island within 50 um of the core edge                     46       5,425      507     25          not measured       not measured
5      delay cells as the snapshot ports' buffers                  46       5,425      167     25          1,090,473          not measured
6      no buffer spare, and the placement spread again round the   46       5,008      264     89          1,093,971          not measured
       islands
7      as 5 without the buffer spare, each island on the least     46       5,008      140     11          1,086,211          490.9
       crowded bin next to the chosen one
8      empty places of every band covered, radius 260 um           73       7,947      stage stopped: over its limit, then 6,000 um2
9      empty places of the south band and the corridor covered,    63       6,858      169     22          1,091,382          292.5
       radius 260 um (kept)
10     as 9 at 280 um                                              57       6,205      176     36          1,090,541          457.4
11     as 9 with redundant islands dropped                         56       6,096      502     22          1,094,208          292.5
12     as 11 with larger snapshot delay cells                      56       6,096      stage stopped: the scan_en tree missed its slew
13     as 11 at 270 um                                             54       5,879      114     17          1,092,506          431.2
14     as 9 with the constraints read again on the global routes   63       6,858      153     22          1,091,265          not measured
=====  ==========================================================  =======  =========  ======  ==========  =================  ==============

Trial 1 cost far more than its 5,425 um2 of spares. Hold repair added 722
cells against 1.1's 119, and the verbose repair log of trial 4 showed why: the
160 snapshot input paths, which reach the input register when the mean clock
does (minimum input delay 0), were padded by inserted buffers, while in 1.1 the
repair had turned 137 of their port buffers into delay cells in place. An
island at the west edge took the sites beside those port buffers. Trials 4 and
5 answer this twice: no island within 50 um of the core edge, and each
snapshot port gets a delay cell (sg13g2_dlygate4sd2_1) as its port buffer from
the start, held dont_touch. That took hold repair to 140 to 170 cells.

Trial 3 also showed that the deeper tree of trial 1 was not the spare flops'
doing: with the spare flops out of the tree builder's clustering the tree still
had 11 levels, and the spare flops joined the free-running leaves up to
1,356 um from their islands. The spare flops therefore stay sinks of the tree
builder, as planned.

Trial 7 met the budget but not the distance rule. The spare-cell report found
142 cells beyond 300 um, the farthest an SRAM clock buffer 490.9 um from a
spare flop. Most were cells that the flow adds after the spare stage (port and
output buffers, repair buffers in the bank gaps, clock and scan_en tree
buffers), where global placement leaves few cells, in the bank gaps and margins
of the south band and in the corridor. Trial 9 covers every place over a row
there, and every standard cell then lies within 292.5 um of each spare type.
Trials 10 to 13 tried to save islands. A larger radius missed the rule again,
and dropping redundant islands was right in itself but moved the placement so
that hold repair padded the snapshot inputs by insertion once more (502
cells). Trial 9's settings were kept.

The budget is missed by a small amount. The spares take 6,858 um2, within the
8,236 um2 that 1.1's figures left under 56% with the ECO's full allowance
(plan, Spare cells). But the rebuilt base's other cells came out 3,512 um2
larger than 1.1's (by the floorplan check's LEF count), which is more than the
1,378 um2 that the plan kept for it. The area ledger shows where, against 1.1:
flops +1,261 um2 (sizing), logic +1,032, clock tree +967, hold +885, port
buffers +185 (the snapshot delay cells), scan +122, and timing repair -214
(Liberty areas, spares taken out). So the base stands at 55.56% and, with the
full allowance of 1,500 cells at 16.33 um2, would stand at 56.04%, 0.04 point
(about 1,700 um2) over 56%. The production revision itself stands at 55.57%
with its 39 ECO cells. Trials 10 to 14 were the attempts to close this; none
met both the budget and the distance rule.

Congestion at global route
--------------------------

1.1's global route had 18 gcells over capacity (21 tracks), all at bank 7's
pin edge in the table channel. The kept layout has 22 gcells (23 tracks), all
horizontal and all in the same place (x 1152 to 1195 um, y 749 to 842 um). One
island's tie and scan nets pass through one of those gcells. Detailed routing
cleared them, with no violation, as in 1.1.

The spare cells
---------------

``make spare-report`` on the kept base (the report's own tables; distances are
Manhattan, from each standard cell's centre to the nearest spare of the type in
its band)::

    flop      sg13g2_sdfrbpq_1     63    4,000.75
    andor     sg13g2_a22oi_1       63      685.84
    nand      sg13g2_nand2_1       63      457.23
    nor       sg13g2_nor2_1        63      457.23
    inverter  sg13g2_inv_1         63      342.92
    tie       sg13g2_tielo        126      914.46
    all                           441    6,858.43
    utilization    55.56%, of which spares 0.134 point

    type      largest (um)  95th pct. (um)  cells  beyond rule
    flop             284.1           233.9  60155            0
    andor            288.4           234.1  60155            0
    nand             285.1           234.7  60155            0
    nor              290.8           235.2  60155            0
    inverter         292.5           234.9  60155            0

Against the plan: 63 islands of 108.86 um2 as planned, 0.63% of the
standard-cell area against the planned 0.55 to 0.7%, and a largest distance of
292.5 um against the rule of 300 um (the 95th percentile is 235 um). All 630
gate and flop D inputs are on their island's tie nets, the 252 gate outputs are
open, every spare flop is 10 or 11 buffers below core_clk (reg_clk for the five
corridor islands, 2 buffers) and on a chain, and on its domain's reset. The
report, run with the production revision, found 0 differences in the 441
spares. Its fault target failed on a spare input moved off its tie net and on
a spare moved by three sites, as it must.

Sign-off first tried the spares on a placed layout (trial 1's, out folder
spares_trial): structure, crossings and equiv passed, and electrical could not
run without routed nets. On trial 7's routed layout (aoa12_trial), every layout
check passed, rtl, power and electrical among them. Sign-off needed no entry for
the spares.

Both revisions
--------------

A first full sign-off of the kept layouts passed every check but record, whose
figures were still 1.1's (power rose from 25.19 to 26.00 mW, and the ECO took
39 cells against 43). The recorded runs then passed on commit 50e2dfb, the
layout of 1ef3dd9 with the bench of 50e2dfb::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.0914e+06 power_mw=26.001 setup_slack_ns=0.31811 hold_slack_ns=0.055702
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.0916e+06 power_mw=26.003 setup_slack_ns=0.31812 hold_slack_ns=0.03587 eco_cells=39

Every own check of both revisions passed, and every deliberate fault was
caught.

Against 1.1:

=====================================  =====================  =====================
Figure                                 1.1                    1.2
=====================================  =====================  =====================
setup slack, slow                      +0.2365 ns             +0.3181 ns
hold slack, fast, base at 40 ps        +0.0761 ns             +0.0557 ns
hold slack, fast, production at 60 ps  +0.0563 ns             +0.0359 ns
worst core-net transition, base        0.986 ns               0.966 ns
standard-cell area (sign-off)          1,081,012 um2          1,091,382 um2
utilization, base                      55.36%                 55.56%
hold buffers                           119 (0.08%)            242 (0.16%)
power, sustained workload              25.19 mW               26.00 mW
IR drop                                0.11%                  0.11%
ECO cells (added, resized, moved)      21, 22, 7              22, 17, 3
=====================================  =====================  =====================

Setup and transition are better than 1.1's. Hold at the fast corner is 20 ps
lower in both revisions, on the snapshot inputs (snap_data[24] to the input
register, +0.0557 ns in the base). Their port buffers are now delay cells
chosen ahead of repair, where 1.1's repair sized each one to what its own path
needed. Both stay positive with the production stepping's 60 ps. The clock
report gives core_clk a skew of 0.157 ns at slow (1.1: 0.156) and an SRAM lead
of 1.141 ns at slow and 0.455 ns at fast (1.1: 1.253 and 0.523).

The ECO before run at the production limits found 8 pins over 0.9 ns on 4 data
nets (worst 0.966 ns, u_jacobi.u_matrix.g_entry[33].u_gate) and no hold
endpoint under its 20 ps margin. The ECO's worklist by class, from its log::

    eco: slew worklist clock   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist tie     0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist scan    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist reset   0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist sram    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist port    0 nets,   0 over 0.90 ns, worst none
    eco: slew worklist data   39 nets,   4 over 0.90 ns, worst 0.9651 ns on u_jacobi.u_matrix.g_entry\[33\].u_gate._02_
    eco: hold round 0, 0 endpoints under 0.02 ns

It sized 17 drivers, added 22 buffers and moved 3 cells by at most 7.56 um,
39 cells against 1,500. It held the spare flops with the other flops, and its
frozen, moves and hold-share checks passed with all six faults caught (one of
them a spare flop moved by one site). Before and after, both at the production
limits:

=====================================  ============================  ============================
Figure                                 Base (eco_before)             Production (aoa_eco)
=====================================  ============================  ============================
hold slack at 60 ps, fast, func/shift  +0.0357 / +0.0357 ns          +0.0359 / +0.0359 ns
hold slack at 60 ps, slow, func/shift  +0.2292 / +0.2292 ns          +0.2298 / +0.2298 ns
setup slack at slow, func              +0.3181 ns                    +0.3181 ns
pins over 0.9 ns, each mode            8 (worst 0.966 ns)            0
hold buffers                           242, 1,756 um2, 0.16%         242, 1,756 um2, 0.16%
cells added, resized, moved                                          22, 17, 3 (at most 7.56 um)
standard-cell area (sign-off)          1,091,382 um2                 1,091,610 um2
verdict                                electrical fails, slack       every check but record
                                       passes                        passes
=====================================  ============================  ============================

Base layers
-----------

``scripts/layout_digest.py`` hashes every component of a final DEF (name,
master, status, place, orientation), fill included. runs/layout_digests.txt
holds both revisions' digests, and ``make signoff`` compares a rebuild with them
(``make layout-digest``). Its fault target moves one fill cell by a site and is
refused. The trial folder's rebuild of the kept settings and the main build
gave the same digest, from the floorplan on.

Views
-----

``make views`` wrote both revisions' views from the recorded layouts, each
corner's model in a session of its own, and ``make views-check`` compared them
with flat timing::

    views check: base slow_1p08V_125C: setup 432 worst +15.3 ps (reg_wdata[28] fall), hold 432 worst +17.0 ps (reg_wdata[28] fall), late 198 worst +17.9 ps (reg_rdata[4] fall), early 198 worst +15.4 ps (reg_rdata[27] fall)
    views check: production fast_1p32V_m40C: setup 432 worst +12.9 ps (reg_addr[1] fall), hold 432 worst +14.3 ps (reg_addr[2] fall), late 198 worst +14.6 ps (reg_rdata[18] fall), early 198 worst +12.9 ps (reg_rdata[4] fall)
    views check: PASS (within 20 ps)

The largest difference is 17.9 ps (12.3 ps in 1.1), against the tolerance of
20 ps and the base's smallest port hold slack of 56 ps (snap_data[24], fast).
``make views-check-fault`` failed on the late rpt_data[3] arc, as it must.

Release runs and the clean rebuild
----------------------------------

``signoff run --release`` on the recorded layouts (out folders aoa_release12
and aoa_eco_release12)::

    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

A clean clone of b486757 ran ``make signoff`` in 47 minutes, pinned to eight
cores, with the lock check not applicable since the clone stands alone::

    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=1.0914e+06 power_mw=26.001 setup_slack_ns=0.31811 hold_slack_ns=0.055702
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    figures: ... cell_area_um2=1.0916e+06 power_mw=26.003 setup_slack_ns=0.31812 hold_slack_ns=0.03587 eco_cells=39
    base 1d8c74fb4748c2f884adce81ce6dbe2afc269c62975c5f9a0a1af6d7b15fc55b 60609 178950
    production 5aa5e3039bd6ab134bef62f744dddcf5c27f24a81d7ab2d17ba40075c7823822 60631 178948
    layout digest: PASS

Every figure equals the recorded runs', both revisions' base layers equal the
recorded digests, every own check passed and every deliberate fault was
caught. The rebuilt clock report and hold-share table equal the committed
ones. So a metal-only change can start from a clean rebuild of this commit.

The kit's decks
---------------

The kit's full deck (``run_drc.py`` with main tables, density and the extra
rules, in two processes) and the stricter antenna deck ran on both final GDS
outside sign-off, in the background, while the recorded runs went on. Both
finished: the base in 2 h 31 min, the production revision in 2 h 25 min. Each
full report holds 12,904 markers of the same 14 rules as 1.1's.

========================  =============================================================
Deck                      Result on both GDS
========================  =============================================================
extra rules               no marker
main tables               12,800 metal1_pin_Offgrid, counted by macro as in 1.1: the
                          kit's SRAM layout
density                   M1Fil.h to M5Fil.h, AFil.g, M1.j to M5.j, TM1.c and TM2.c:
                          the fill that is left to the chip
stricter antenna          no marker (21 and 17 min)
========================  =============================================================

The offgrid markers were counted by rule and compared with 1.1's counts, not
located one by one.
