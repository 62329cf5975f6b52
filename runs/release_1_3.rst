Release 1.3: clock gating
=========================

Release 1.3 clock gates the core_clk register groups that hold their value in
most cycles, as the plan's Power section proposes, and keeps release 1.2's
function, outline, spare-cell rule and production ECO. The power ledger of
release 1.2 in the workload's sustained window put 10.98 mW in the 2,059
core_clk flops on the ungated tree and 3.81 mW in their leaf buffers, which is
the reason for the RTL change. The testbench and its cases are locked for this
release, and the locked limits gain a goal of 34.0 mW in the window.

Both revisions are signed off at 32.74 mW in the window, against 42.93 mW for
release 1.2, with better setup and hold than 1.2, and every gated module is
proved equal to release 1.2's RTL. What stays open is the utilization with the
ECO's full allowance (56.12% against 56%).

Gates as built
--------------

25 gates of 17 kinds went into the RTL (commit 59b4ad4), each an
aoa_clock_gate with scan_en as its test enable, on 1,671 flops. The bank port
row of the plan (nine gates on 180 flops) was built for the first trial and
then taken out again (Trial layouts, below). Each gate's enable is the OR of
its registers' load conditions, with the inverted reset where the flops have
one. The register core's read data and manifold word, the sequencer's frame-end
flops with a reset and the sort registers lost their hold muxes, because their
load condition equals the gate's enable.

The locked testbench passes on the gated RTL, and so do the unit tests of the
accumulator and the Jacobi engine at one, two and three lanes, the search's and
the register port's (whose benches now tie the new scan_en port low).

Synthesis gives 51,972 cells, against 52,265 for release 1.2. The gates add 25
cells and the removed hold muxes and the changed logic take away 318.

The measured open rate of every gate equals the load-rate probe's figure
within 0.0004 (runs/power/gates_1_3.txt, ``make gate-compare`` on the recorded
base run):

==================  =====  ======  ==========  ==========  ===========  ===========
Gate                Gates  Flops   Open rate   Open rate   Saving (uW)  Saving (uW)
                                   (plan)      (measured)  (plan)       (measured)
==================  =====  ======  ==========  ==========  ===========  ===========
reg_settings        1      198     0.0000      0.0000      1,354        1,351
reg_manifold_word   1      74      0.0000      0.0000      505          501
reg_rdata           1      32      0.0019      0.0019      214          210
reg_counters        1      96      0.0280      0.0279      621          616
rpt_words           1      128     0.0001      0.0001      867          863
sched_frame_head    1      125     0.1668      0.1666      667          631
sched_frame_end     1      61      0.0278      0.0278      384          376
sched_load          1      41      0.0041      0.0037      272          265
sched_host          1      35      0.0000      0.0000      237          234
sched_clear         1      20      0.0000      0.0000      133          127
sched_return        1      51      0.0029      0.0029      408          381
bank_read_held      9      576     0.1133      0.1133      3,201        2,701
bank_port           0      180     0.4444      (0.4444)    705          (351)
jacobi_sequence     1      47      0.0432      0.0428      279          268
jacobi_sort         1      27      0.0004      0.0004      180          161
music_search        1      116     0.1595      0.1591      659          620
music_peaks         1      32      0.1422      0.1419      177          170
power_control       1      12      0.0148      0.0147      76           72
total               25     1,671                           10,936       9,546
==================  =====  ======  ==========  ==========  ===========  ===========

The plan's total includes bank_port, the measured total does not. The
measured saving is the group's window power in release 1.2 and its share of
the ungated leaves (1.59 uW a flop), less its flops, its gate, the buffers below
it and one gate feed at the layout's average (6.9 uW). The bank_port figures in
parentheses are from the first trial (build/trial13_ledger). The bank read
registers save 0.5 mW less than planned, because their gates' subtrees took 11
buffers a bank (0.11 mW for all nine) and their flops still draw 0.87 mW while
open in 11% of cycles.

Trial layouts
-------------

The gated netlist went through release 1.2's flow and floorplan unchanged, and
sign-off's power check and the power ledger read each layout. The first trial
met the goal but not the layout's own checks.

=====================================  ================  ================  ================
Figure                                 Trial 1, all 34   Trial 2, no bank  Trial 3, spare
                                       gates             port gates        site fix (base)
=====================================  ================  ================  ================
power in the window (sign-off)         32.273 mW         not run           32.741 mW
hold cells from repair (global route)  472               193               80
overflow at global route (gcells,      134, 243          5, 5              7, 7
tracks)
spare report                           FAIL, 32 cells    FAIL, 21 cells    PASS, largest
                                       beyond 300 um     beyond 300 um     298.4 um
utilization (base)                     55.71%            55.64%            55.64%
setup, hold (sign-off)                 +0.383, +0.079    not run           +0.740, +0.088
                                       ns                                  ns
=====================================  ================  ================  ================

Trial 1. Hold repair padded 472 endpoints, nearly all scan inputs (SCD) of the
banks. The nine bank port gates clock flops spread over up to 730 by 580 um
(the macro address beside the SRAM pins, the stage registers in the bank
pipeline), so each gate drove a long net and its clock reached its flops up to
0.5 ns after their scan neighbours' (0.33 ns in the gate itself at the fast
corner). Those scan links then needed delay cells. The ledger measured 0.35 mW
of saving on the nine gates, half the plan's, because the gates are open in 44%
of cycles and their subtrees took 0.34 mW. The bank port row was therefore
left out, at a cost of 0.35 mW of the window's power and 0.71 mW of the plan's.
Its proof at the outputs had not closed then either.

Trial 2. Hold cells fell to 193 and the overflow to 5 gcells, but the spare
report found 21 cells up to 462.5 um from a spare, in the bank gap east of
bank column 1. The island meant for that gap sat on the row above the banks:
an empty bin's site was clamped to the east end of the gap's rows, which no
row claims, so the island went to the nearest row that did. The site now stays
one unit inside its row (commit b771837).

Trial 3 is the base layout of release 1.3. With the island back in the gap,
hold repair padded 80 endpoints.

Snapshot-input hold
~~~~~~~~~~~~~~~~~~~

Release 1.2 lost 20 ps of fast-corner hold against 1.1, on the snapshot
inputs (+0.056 ns at snap_data[24]). Their port delay cells are fixed before
the tree and held dont_touch, and the input register's clock reached it 0.14 ns
after the clock of the port budget's reference register, through the
snapshot gate's subtree. On 1.2's layout the global routes read these ports 25
ps better than sign-off (0.081 against 0.056 ns). The global-route stage now
gives a port the next delay cell (sd3) where its estimated fast hold slack is
under 0.105 ns, 153 of the 169 ports on this layout, for 277 um2 (commit
2414c83). Sign-off reads +0.088 ns on the snapshot inputs, the block's
smallest hold slack, against 1.1's +0.076 ns, and hold repair no longer pads
the input register (142 cells in 1.2).

The tree
~~~~~~~~

Each new gate stands at the centre of its flops: the median distance from a
gate to its flops' centroid is 14 um, and the largest 127 um (the report
words). Its flops are clustered below it into 4 to 33 buffers (runs/power,
gate_spread_1_3.txt, ``make gate-spread``). The flops themselves stay where
their data puts them, so a gate stands beside its group rather than beside each
flop: the bank read registers follow the SRAM's 64 data pins along the macro,
a median 210 um from their gate, and the Jacobi sequence registers reach 725 um.
The 144 gates hang on 44 buffers that drive gates alone, and no gate shares a
leaf with flops (power ledger, Clock tree by clock), so a gate's flops are never
a subtree behind another leaf's flops. The gates do not have one feed buffer
each, as the plan's tree section has it: the tree builder shares each feed
among about three gates. The bank read gates stand in the late part of the
tree with their flops, and the read paths keep at least 1.224 ns of setup slack
at the SRAM pins (Both revisions, below).

Congestion
~~~~~~~~~~

The base's global route left 7 gcells over capacity by one track each (1.2:
22 gcells, 23 tracks), in one column at x = 1,152 um just above bank row S3,
east of the table macro, and detailed routing ended with no violation.

Power
-----

==============================  =======  ========  =======  ========  ========
Class (power ledger, window)    Cells    mW        Cells    mW        Change
                                1.2      1.2       1.3      1.3       (mW)
==============================  =======  ========  =======  ========  ========
core_clk flops, ungated tree    2,059    10.978    389      2.531     -8.446
reg_clk flops                   87       0.150     87       0.150     0.000
flops behind clock gates        7,256    8.871     8,927    9.920     +1.049
clock buffers: trunk            122      2.465     65       1.493     -0.972
clock buffers: ungated leaves   301      3.814     92       1.494     -2.320
clock buffers: gate feeds       76       0.988     44       0.988     +0.001
clock buffers: below the gates  1,250    1.772     1,536    2.177     +0.405
clock gates                     119      0.294     144      0.350     +0.056
logic                           40,244   4.860     39,844   4.867     +0.007
timing repair                   5,030    2.770     5,083    2.801     +0.031
hold, port and scan buffers,    3,611    0.016     3,481    0.018     +0.002
ties
spares                          441      0.322     434      0.318     -0.004
macros                          13       5.634     13       5.633     -0.001
total                                    42.932             32.741    -10.191
==============================  =======  ========  =======  ========  ========

The 1,670 flops that moved behind gates took 8.45 mW off the ungated tree and
added 1.05 mW behind the gates, 0.63 uW a flop, which is their clock pins' power
in the cycles where their gate is open. Their leaf buffers went from the
ungated tree (2.32 mW less) to below the gates (0.41 mW more). The trunk lost
57 buffers and 0.97 mW, because 1,670 fewer sinks hang on it, which the plan's
model left out. The gate feeds cost what they did in 1.2: the tree builder fed
the 144 gates from 44 buffers, against 76 for 119 gates. Logic, repair and the
macros moved by under 0.04 mW. The remaining ungated core_clk flops are the 180
bank port flops and the 209 that the plan leaves ungated (the spare flops are
counted apart).

The production revision draws 32.739 mW. Its 28 ECO cells sit on data nets.

Proofs
------

Every gated module is proved equal to release 1.2's RTL (the rtl/ folder of
ef92149, unchanged up to 1.2) by an SBY miter in tests/proofs/gating (commit
687b959), each gate read as its registers' load enable, as the plan's method
says. Registers are paired by name and asserted equal in every step, every
output is compared, and an asynchronous reset acts only at an edge of its
flop's own clock. The miters hold the reset for the first four steps and then
release it for good, and registers without a reset start equal and free. Each
SRAM macro is a register that takes a free word at a read, the same in both
copies, with its pins compared while it is enabled. Where abc pdr did not
decide, invariants of release 1.2 were written (36 for the accumulator, 25 for
the search), proved by induction on release 1.2 alone, and assumed in the
miter.

``make gating-proofs`` (1 min 59 s, four cores):

=================  ======  =========  =====  =========================  ===========================
Miter              Result  Engine     Time   Register pairs (bits)      Left unpaired
=================  ======  =========  =====  =========================  ===========================
aoa_reg_core       PASS    induction  2 s    27 (409)                   none
aoa_rpt_out        PASS    induction  1 s    5 (131)                    none
aoa_accumulator    PASS    pdr        15 s   205 (2,946)                36 bits of the read-back's
                                                                        don't-care registers
aoa_jacobi_return  PASS    induction  10 s   125 (3,149)                none
aoa_jacobi         PASS    induction  5 s    125 (3,149)                none
aoa_music_peaks    PASS    pdr        2 s    26 (353)                   none
aoa_music_power    PASS    pdr        1 s    18 (230)                   none
aoa_music          PASS    pdr        82 s   106 (2,195)                none
=================  ======  =========  =====  =========================  ===========================

The sequencer and the nine banks are proved together in aoa_accumulator, with
the calibration and the lanes cut out, because the banks' read gate opens on
the sequencer's read-back. The read-back gate's cycle, bank, quarter and entry
registers keep older values while no read is in flight, so they are left
unpaired. The first run of this miter failed at step 552 on return_entry: a
host read of entry 48, above 35, is skipped, and return_entry then takes the
stale entry that the gated copy still holds (31 against 32), with return_valid
low. The accumulator's miter therefore compares return_entry only while
return_valid is high, and a consumer proof (aoa_jacobi_return) shows that the
Jacobi engine, the only reader of return_entry, gives the same registers and
outputs whatever return_entry is while return_valid is low. The three proofs
together (the accumulator's, the consumer's and the engine's own) give the
top-level claim.

``make gating-proofs-fault`` ran 15 wrong copies, each with one enable term or
the reset term dropped, and every one failed with a counterexample on its
named register (10 min 40 s), among them the frame end without its reset term
(cov_now), the post-reset clear without clear_busy (clear_count at step 4), the
bank read gate without the read-back term (read_held at step 556), and a Jacobi
copy that loads the matrix from return_entry without return_valid. Some terms
cannot make a wrong copy, because the state already covers them: the search's
pipeline flags are set only outside IDLE, cell_loaded in the Jacobi sequence
gate coincides with ARRIVE, and the peak finder's operand_valid with
product_valid. A copy without sum_done in the search gate passes, as it must.

What the proofs leave out:

* A core reset in mid-run. The bank read register's gate has no reset term, so
  after a reset between a read and its capture it keeps a word that the
  reference replaces, which nothing reads before the bank's next read. The
  locked testbench's reset runs (each reset alone, in mid-traffic and in each
  cycle of a transfer between the clocks) stand in for this case, on the RTL
  and on the netlists.
* NUM_LANES of 2 and 3. The consumer proof was also run at two lanes outside
  make; the others at one lane, the block's setting.
* Scan and test mode: scan_en and test_mode are held at 0. The scan shift
  check shifts through every chain on the final netlist.
* The second reading of the plan, the equivalence checker on the gated
  netlist against the present module's netlist, was not run for the modules.
  Sign-off's equivalence and RTL checks compare the final netlist with the
  gated RTL in both recorded runs.

The default mutant draw
-----------------------

Sign-off's mutant check at its default seed drew a new set on the gated RTL.
It caught 28 of 30 and 18 of 20 (bars 26 and 14), and its own proof set aside
one mutant of each draw and three of the control draw that only open a gate
more often. The four survivors are the same mutations as release 1.2's
default survivors, renumbered, and each has its proof in tests/proofs:

========  =======  ===========================================  ============================
Survivor  Draw     Mutation                                     Proof (make mutant-proofs)
========  =======  ===========================================  ============================
6         all      u_music.busy stuck at 1 in cell_cycles'      music_cell_cycles_busy
                   count (1.2's 27)
13        all      bit 17 of a row's remaining count stuck at   entry_col_row6_bit17
                   1 in select_col (1.2's 13)
92        control  ~clear_busy stuck at 1 in the Jacobi         jacobi_enable_clear_mask
                   engine's enable (1.2's 91)
94        control  snap_pilot stuck at 0 in the table's         cov_sched_pilot_table_read
                   enable (1.2's 94)
========  =======  ===========================================  ============================

Three of the nine survivor proofs failed on the gated RTL before they were
carried over (commit 8f56b30). Two miters left the register core's new scan_en
port open, so the prover opened the read-data gate of one copy and not of the
other. The pilot table-read proof needed a new fact: the sequencer's mode delay
line now loads only in frame cycles 0 to 4 and 6, so its induction started from
a state where a later stage differed from an earlier one outside the cycles
where the design lets them differ. That fact is assumed at the start and
asserted in every step. ``make mutant-proofs`` passes all nine proofs (4 min 12
s on four cores, the longest 243 s), and ``make mutant-proofs-fault`` fails
every wrong copy. The three seeded draws of release 1.2 were not run again on
the gated RTL.

Both revisions
--------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 8f56b30 took 44 minutes.

=====================================  =====================  =====================  =====================
Figure                                 1.3 base               1.3 production         1.2 base / production
=====================================  =====================  =====================  =====================
verdict                                SIGNOFF PASS, 29       SIGNOFF PASS, 30       PASS, 29 / 30
                                       checks                 checks
power in the window                    32.741 mW              32.739 mW              42.932 / 42.935 mW
setup slack (slow)                     +0.740 ns              +0.740 ns              +0.318 / +0.318 ns
hold slack (fast)                      +0.088 ns (40 ps)      +0.068 ns (60 ps)      +0.056 / +0.036 ns
worst transition                       0.957 ns; 6 pins over  none over 0.9 ns       0.966 ns / none
                                       0.9 ns
hold buffers (hold share)              103, 811 um2, 0.07%    103, 0.07% (the ECO    242, 0.16%
                                                              added none)
standard-cell area                     1,095,308 um2          1,095,484 um2          1,091,382 / 1,091,610
utilization                            55.64%                 55.65%                 55.56% / 55.57%
utilization, full ECO allowance        56.12%                                        56.04%
IR drop (VDD, VSS)                     0.111%, 0.081%         0.111%, 0.081%         0.11%
core_clk skew, insertion (slow)        0.132 ns, 2.147 ns     the tree is frozen     0.157 ns, 2.170 ns
SRAM lead (slow, fast)                 1.161 ns, 0.485 ns     the tree is frozen     1.141 ns, 0.455 ns
spares                                 62 islands, 434        none changed           63 islands, 441
                                       cells, largest 298.4                          cells, largest 292.5
                                       um                                            um
own checks and faults                  all passed             all passed             all passed
=====================================  =====================  =====================  =====================

Setup is 0.42 ns better than 1.2's. The worst path is again the search's
projection sum (select_aq to projection_re), whose placement moved. The
banks' read paths from the SRAM pins to the gated read registers keep at least
1.224 ns at the slow corner (1.2: 1.716 ns), and the new gates' enables at
least 2.47 ns. Hold is 32 ps better than 1.2's at 40 ps and 12 ps better than
1.1's, on the snapshot inputs (above).

The ECO
~~~~~~~

The production configuration's run before the ECO, on the base at the
production limits, found 6 pins over 0.9 ns on 3 data nets (worst 0.957 ns at
the gate of the Jacobi matrix entry 1) and no hold endpoint short at 60 ps
(+0.068 ns). The ECO script (``make eco``) sized 10 drivers and buffered 17
nets, moved 4 cells by at most 7.57 um and added no hold cell:

===========  ====  =======  ==========================  ==================
Worklist     Nets  Over     Worst before                Worst after
                   0.9 ns
===========  ====  =======  ==========================  ==================
clock        0     0        none                        none
tie          0     0        none                        none
scan         0     0        none                        none
reset        0     0        none                        none
sram         0     0        none                        none
port         0     0        none                        none
data         27    3        0.956 ns                    under 0.81 ns
===========  ====  =======  ==========================  ==================

=====================================  ===================  ===================
Figure (production limits)             Before the ECO       After the ECO
=====================================  ===================  ===================
hold slack at 60 ps (fast)             +0.068 ns            +0.068 ns
pins over 0.9 ns                       6                    0
setup slack (slow)                     +0.740 ns            +0.740 ns
ECO cells                              0                    28 (17 added,
                                                            11 resized), 4 moved
hold buffers                           103 (0.07%)          103 (0.07%)
=====================================  ===================  ===================

The frozen, moves and hold-share checks passed, and their faults were caught.

Digests
~~~~~~~

``make layout-digest-record`` wrote new base-layer digests of both revisions
(runs/layout_digests.txt: base 60,139 cells and 178,160 fill, production 60,156
and 178,148). A metal-only change on release 1.3 starts from them.

Utilization
-----------

Spares plus the ECO's full allowance of 1,500 cells (24,495 um2 at 16.33 um2)
stand at 56.12% of the core, 6,061 um2 over 56%. The base is 55.64%, 0.08
point above release 1.2's 55.56% (3,926 um2 by the LEF). By the area ledger of
the final netlists (Liberty areas), against 1.2: clock tree +2,201 um2 (12
fewer buffers, but larger ones below the new gates), timing repair +1,587,
logic +770 (the 25 gates, 771 um2, against the removed hold muxes and the
changed enables), flops +526 (sizing), snapshot delay cells +285, hold -945,
spares -109.

Three attempts were made. Taking out the bank port gates saved 9 gates and the
hold cells they caused (55.71% to 55.64%). The spare site fix took hold repair
from 193 to 80 cells without moving the utilization. A lower recovery margin
at global route (0.3 ns in place of 0.8 ns) saved 1,012 um2 at the cost of
0.29 ns of estimated setup, and 0.5 ns changed nothing, so it was not taken.
What is left would need cell area out of the function itself, for example
gates that make more hold muxes redundant in the register core (about 3,900
um2 by count), which the locked bench and the proofs would have to cover
again. The item stays in signoff/pending.

Views, release runs and the clean rebuild
-----------------------------------------

``make views`` and ``make views-check`` on both revisions (commit 93e215b, the
layout of 8f56b30) wrote GDS, netlists, LEF, Liberty at the three corners, SPEF
and SDC, each Liberty model in a session of its own with only its corner
loaded. The models agree with flat timing within 12.7 ps against the 20 ps
tolerance, and ``make views-check-fault`` failed on the late arc of
rpt_data[3], as it must::

    views check: base slow_1p08V_125C: setup 432 worst +10.6 ps (reg_wdata[5] fall), hold 432 worst +11.8 ps (reg_wdata[20] fall), late 198 worst +12.7 ps (reg_rdata[20] fall), early 198 worst +10.7 ps (reg_rdata[24] fall)
    views check: production fast_1p32V_m40C: setup 432 worst +10.0 ps (reg_wdata[6] fall), hold 432 worst +11.1 ps (reg_wdata[18] fall), late 198 worst +11.5 ps (reg_rdata[7] fall), early 198 worst +10.1 ps (reg_rdata[12] fall)
    views check: PASS (within 20 ps)

``signoff run --release`` on the recorded layouts (out folders aoa_release13
and aoa_eco_release13)::

    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

A clean clone of 93e215b, beside a fixed copy of the locked limits and bench,
ran ``make signoff`` in 40 minutes (layout pinned to eight cores)::

    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=1.0953e+06 power_mw=32.741 setup_slack_ns=0.74002 hold_slack_ns=0.08818
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: ... cell_area_um2=1.0955e+06 power_mw=32.739 setup_slack_ns=0.73987 hold_slack_ns=0.068197 eco_cells=28
    base 159f2ef4a573dd420bdf6ba94d2043ba3d3bdd2ddbc4c722c25f17e39c2fc114 60139 178160
    production e8577b1f1aa856bec352c509f92b1ea9b2fcf807fc530b972f5952a15539209b 60156 178148
    layout digest: PASS

Every figure equals the recorded runs', the record check passed on both, both
revisions' base layers equal the recorded digests, every own check passed and
every deliberate fault was caught. The rebuilt clock report and hold-share
table equal the committed ones.

A second clean clone, of 9838b52, the last commit before the deck results
below, ran ``make signoff`` in 36 minutes with the same verdicts (30 and 31
checks), the same figures, both record checks passing and both digests equal.
The commits after it change only this record and the README.

The kit's decks
---------------

The stricter antenna deck (the kit's antenna deck with a driver counted only
where a diode of its own stands, as in earlier releases) ran on both final GDS
outside sign-off and found no marker (14 min on the base, 21 min on the
production revision). The kit's full deck (``run_drc.py`` with main tables,
density and the extra rules, in two processes) ran on both GDS beside the
other runs.

========================  =============================================================
Deck                      Result on both GDS (base 2 h 9 min, production 1 h 58 min)
========================  =============================================================
extra rules               no marker (maximum rule set: 0 errors)
main tables               12,800 metal1_pin_Offgrid, as in 1.1 and 1.2: the kit's SRAM
                          layout
density                   M1Fil.h to M5Fil.h, AFil.g, M1.j to M5.j, TM1.c and TM2.c
                          (105 markers on each, 1.2: 104, one more M1Fil.h window):
                          the fill that is left to the chip
stricter antenna          no marker
========================  =============================================================

Each full report holds 12,905 markers of the same 14 rules as 1.2's. The
markers were counted by rule and compared with 1.2's counts, not located one by
one.
