Release 1.6: the cost-down derivative
=====================================

Release 1.6 is the block at 122.88 MHz with its covariance store on four
1024x64 macros (banks 0 to 3, 8 words a cell) and one 512x64 macro (bank 4, 4
words a cell), 9 macros in all instead of 13, in the outline that 56%
utilization then gives. Function, interface, register map, report words,
throughput in core cycles and the post-reset clear's length are release 1.5's.
The configurations are signoff/aoa_m1k.toml (base) and signoff/aoa_eco_m1k.toml
(production: hold at 60 ps, transition at 0.9 ns). The recorded runs are those
of ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on affc0f7 (30 min 11 s for
both revisions and their checks). Both revisions give SIGNOFF OPEN: every check
passes but the power goal, which stands in signoff/pending at 36.61 mW against
34.0 mW, with the three attempts below. They are therefore not signed off.

Study
-----

The study before the layout is in the record "Release 1.6: the derivative's
study and first layout". In short:

* Synthesis at 8.138 ns gives 48,689 cells and 810,525 um2, against release
  1.5's 52,168 cells and 869,209 um2. Five bank pipelines in place of nine
  account for the difference (67,687 against 119,543 um2).
* Sign-off's power check takes a macro's enable state as the product of its
  pins' duties. With A_MEN on every access and A_REN and A_WEN on reads and
  writes, a 1024x64 bank at 8 reads and 8 writes a frame comes to 2.29 mW and
  bank 4 to 0.48 mW, 9.9 mW for the five banks with their pins, 5.3 mW more
  than release 1.5's nine banks at 122.88 MHz. The limits assumed 1.5 mW. The
  estimate for the block was 37.4 mW, and the first routed layout drew 37.16 mW.
* Three macro columns with the 130 um west margin and two 120 um gaps take
  2,723 um of a 2,778 um core. The first outline came from the synthesis grown
  as release 1.5 grew (x 1.253), with the ECO's allowance, at 56%.

The map and its model check
---------------------------

Entry e is read in frame cycle e. Bank 4 holds entries 0, 9, 18 and 27, bank
0 entries 3, 6, 12, 15, 21, 24, 30 and 33, bank 1 entries 1, 4, 10, 13, 19,
22, 28 and 31, bank 2 entries 2, 7, 14, 17, 20, 25, 32 and 35, and bank 3
entries 5, 8, 11, 16, 23, 26, 29 and 34; a word is the entry's rank in its
bank. Each bank's reads are at least three cycles apart, so a read, its r+2
slot and its write at r+4 never meet another's, across frames too, and no read
lands 1, 2 or 4 cycles after another (finding 35). The specification's table
is in the accumulation chapter, and the RTL carries it in aoa_pkg.

``make model`` (three threads) checks it in the Murphi pipeline model, whose
banks hold the macro's read data, the read register, the product's top bits
and both write halves, each with the entry and history of the sum it carries:

========================================  ============  ======  ===================================
Model                                     states        time    result
========================================  ============  ======  ===================================
messages                                  14,373,783    132 s   no error
pipeline, specified map                   9,064,566     55 s    no error
pipeline, entries 12 and 14 swapped       \-            \-      "write data is not the sum of its
                                                                own entry"
the same broken map, write check removed  9,064,566     52 s    passes, as a model of slots would
========================================  ============  ======  ===================================

The Python model's own check (``python3 model/accumulate.py``, in ``make
model``) holds the same map to the slot and spacing rules, and
tests/faults/bank_map.py shows it failing on three broken maps and on a
table-only clear.

The clear
---------

A 1024x64 bank takes its 1,024 clear writes in consecutive cycles and bank 4 its
512 in every second cycle, so both end at count 1,023. clear_busy falls at
count 1,011 as in release 1.5, and the frame starts while the last writes are
in flight. The model's clear check puts the last clear write at the pins in
cycle 1,025 on banks 0 to 3 and 1,024 on bank 4, and the first access of any
kind at 1,051 to 1,056, so every bank's first access comes 27 or more cycles
after its last clear write. The locked bench's clear check passes in every
test, with snap_ready at the same cycle as in release 1.5, and the accumulator
unit test checks that all 4,608 words are written with 0 in address order over
a non-zero start.

RTL and verification
--------------------

The RTL (645ec6c) adds the 1024x64 wrapper, a bank of either depth and the
sequencer's map and clear, and rejects NUM_LANES other than 1 at elaboration.
On it:

* The locked bench passes 16 of 16 at 8.138 ns in Verilator (36 cycles a
  snapshot, 28,949 cycles a cell at the sweep clamp) and 12 of 12 in the
  four-state simulator, and on both final netlists in sign-off's gatesim check
  (24 of 24 items).
* Unit tests: the accumulator's 394,528 checks at one lane, the Jacobi
  engine's 26 of 26, the search's 11 of 11 and the register port's seeds 1 to 4
  pass, and each unit's injected fault fails.
* The default mutant draw and seeds 2 to 4 all clear their bars; of 14
  survivors 13 are proved equivalent and one (seed 4's mutant 18) is caught by
  the accumulator unit test but not by the locked bench. 18 mutant proofs pass
  and their 18 wrong copies fail, the two bank proofs on bank 4 and on bank 0,
  a 1024x64 bank. The record "Mutants", section Release 1.6,
  has the figures.
* The gating proofs pass 8 of 8, and all 24 wrong copies fail, among them the
  command gate without acc_hit and the address gate without write_due. The
  load-rate probe gives every listed gate's rate. The record "Gating proofs and
  load rates on the derivative" has both.

Floorplan and outline
---------------------

The floorplan changes against the plan's first one, each on the congestion map
of its global route, are in the study record: the eigenvector store at the
foot of the third column of row S2 facing the Jacobi engine, channel CS of
172 um, bank 4 level with the top of bank 3, and every macro pin register held
beside its pin from global placement on. That layout of 450 rows routed with no
overflow but stood at 56.02% with the ECO's allowance.

The outline was then set from the routed layout. 451 rows gave 55.81% with the
allowance, and its global route left two tracks over in single gcells at the
table's pin edge, where the sequencer's logic, its clock and reset branches and
the buses to gap 1 meet under the table. A table channel of 110 um against 100
um gave that spot room:

=========================================  ===========  ========================
Trial (router's estimates)                 overflow     setup / hold at routing
=========================================  ===========  ========================
450 rows, table channel 100 um (first)     0            +0.76 / +0.08 ns
451 rows, table channel 100 um             2 tracks     +0.81 / +0.07 ns
452 rows, table channel 100 um             1 track      +0.66 / -0.01 ns
451 rows, table channel 120 um             6 tracks     +0.37 / +0.07 ns
452 rows, table channel 120 um             1 track      +0.82 / +0.08 ns
451 rows, table channel 110 um (kept)      0            +0.65 / +0.07 ns
=========================================  ===========  ========================

The core is 5,787 sites by 451 rows (2,777.76 x 1,704.78 um, 1.63:1) and the
die 2,808.48 x 1,735.02 um, 4,872,769 um2, under the limit of 5,050,000 um2
and 7.3% under release 1.5's 5,258,177 um2. The recorded base stands at 55.33%
and at 55.85% with the ECO's 1,500 cells counted at the largest delay cell,
which the floorplan check now reports and holds under 56% on the routed base
(its fault, 3,000 cells, fails at 56.37%). At a few tracks the global route
moves from one placement to the next; these trials show its margin.

Leads by macro type
-------------------

Each macro type has a clock branch and a lead of its own. The 1024x64's data
leaves 7.16 to 7.58 ns after its clock at the slow corner, 7.96 ns with OCV,
so its lead carries the read (1.3 ns). At 8.138 ns the 512x64 read needs none,
and bank 4, the manifold banks, the table and the store take what their input
hold at the fast corner needs (1.0, 1.0 and 1.1 ns). The clock report of the
recorded base (runs/clock_report.txt, ``make clock-report``):

========  ===============  ===============  ======================
Type      lead at slow     lead at fast     registers' skew, slow
========  ===============  ===============  ======================
bank1k    1.225 ns         0.530 ns         0.174 ns (core_clk)
bank512   0.995 ns         0.435 ns
table     1.030 ns         0.508 ns
eigen     1.114 ns         0.482 ns
========  ===============  ===============  ======================

The report also gives each 1024x64 macro's clock-pin slew and its worst A_DOUT
load at every corner, and fails over 0.35 ns or 34 fF (finding 39; its fault
moves the drivers and a capture register 600 um away). On the base the slews
are 0.056 to 0.071 ns at slow and the loads 6.6 to 6.8 fF. The production
revision's report (runs/clock_report_production.txt, in the ECO's checks) gives
the same figures.

Worst setup slack of each macro's inputs (every enable, address and data pin)
and of its read, at the slow corner on the extracted base (runs/macro_slacks.txt,
``make macro-slacks``, run by ``make signoff``):

============  ==========  ===========  ==========
Macro         type        inputs (ns)  read (ns)
============  ==========  ===========  ==========
bank 0        1024x64     +5.531       +1.031
bank 1        1024x64     +5.593       +0.996
bank 2        1024x64     +5.605       +1.052
bank 3        1024x64     +5.518       +1.014
bank 4        512x64      +5.945       +1.620
manifold A    512x64      +5.869       +1.622
manifold B    512x64      +5.652       +1.624
table         256x32      +5.673       +3.078
eigenvectors  64x64       +5.793       +3.095
============  ==========  ===========  ==========

The 1024x64 reads keep about 1 ns; the Liberty's read time with these slews
and loads is under the 7.51 ns that the plan allows for back-to-back accesses.
The slack table's fault declares the reads false, and the table fails with
its own verdict.

Placement, global route and routed timing
-----------------------------------------

==========================================================  ==============
Figure (recorded base, affc0f7)                             value
==========================================================  ==============
setup at slow after detailed placement (scan, gates, OCV)   +0.29 ns
setup at slow with the tree built, after its repair         +0.94 ns
global-route overflow                                       0
detailed route                                              0 markers
setup at slow, routed (sign-off)                            +0.691 ns
hold at fast, 40 ps (sign-off)                              +0.047 ns
clock skew (sign-off)                                       0.182 ns
==========================================================  ==============

Placement is judged within 5% of the period (0.41 ns); it closed with slack.

Power
-----

Sign-off's power check on the recorded base gives 36.606 mW in the sustained
window against the goal of 34.0 mW. By the power ledger
(runs/power/ledger_1_6_window.txt) against release 1.4's, which is release 1.3's
layout with its metal-only change (the ledger of release 1.3's window, 32.74
mW):

=========================  ============  ============  ========
Class (mW)                 1.4 (1.3)     1.6           change
=========================  ============  ============  ========
ungated flops              2.68          1.80          -0.88
gated flops                9.92          9.72          -0.20
clock buffers              6.15          6.04          -0.12
clock gates                0.35          0.42          +0.07
logic                      4.87          5.06          +0.19
timing repair              2.80          2.16          -0.64
spares and others          0.34          0.37          +0.03
covariance banks           4.67          10.17         +5.50
other macros               0.96          0.88          -0.08
total                      32.74         36.61         +3.87
=========================  ============  ============  ========

Outside the macros the derivative draws 1.55 mW less than release 1.4. The
banks take 5.50 mW more, as the study's estimate gave: a 1024x64 bank has twice
the accesses of a 512x64 bank, and the model multiplies three duties that
follow them. The goal assumed the banks' power would scale with the access
energies (1.5 mW more).

We made three attempts on the missing 2.6 mW:

1. The macro enables. Sign-off's figure for a 1024x64 bank with the present
   enables is 18.65 pJ a cycle. A_REN held high gives 43.9 pJ, A_REN as the
   inverse of A_WEN 36.7 pJ and A_MEN held high 41.2 pJ, so no encoding that
   keeps the function lowers it. Gating A_CLK itself would cut the figure by
   the closed cycles' share while the real draw stays (the Liberty's idle edge
   is 0.48 pJ), so the estimate would only move further under the real draw
   (45.1 pJ a cycle); we did not take it.
2. Power recovery down to 0.45 ns instead of 0.8 ns on the global routes
   (450 rows): 37.19 mW against 37.16 mW, 668 um2 less area. Recovery gains
   nothing here.
3. The layout's switching and clock power. A placement density of 0.70 against
   0.62 shortens the nets: 36.61 against 36.99 mW on the same outline, with no
   overflow and more setup slack, so the recorded base keeps it. A register
   tree of sg13g2_buf_2 and sg13g2_buf_4 only gave 36.27 mW at 0.62, but with
   7,621 um2 more cells and two tracks of overflow, and with the denser
   placement 36.43 mW at -0.021 ns of setup. A tree of sg13g2_buf_4 and
   sg13g2_buf_8 with the denser placement gave 36.55 mW, 0.06 mW for 0.43 ns
   of setup. A cluster skew bound of 0.5 ns against 0.3 ns left the tree, and
   the whole layout, unchanged.

The best recorded figure is 36.61 mW, 2.61 mW over. Under this model the goal
needs the other logic 10% under release 1.4's, on top of the 6% already taken,
so the power goal stays in signoff/pending for both revisions. Sign-off's macro
power is an estimate, and by the Liberty's energies the real draw of the banks
is higher than it shows.

Utilization and spares
----------------------

The base's cells take 1,014,297 um2 (55.33%); the production revision adds
249 um2 (55.34%). 67 spare islands hold 469 cells (7,294 um2), and every standard cell
has a spare of each type within 269.6 um (rule 300 um, 95th percentile 214 um).
The ECO used none. Hold buffers take 0.05% of the cell area on both revisions.

Production revision
-------------------

``make eco`` ran the ECO script unchanged on the routed base. Sign-off at the
production limits first found 24 pins over 0.9 ns at slow, the worst
u_jacobi.operand_coef[18]'s D at 1.023 ns, and +0.027 ns of hold at 60 ps. The
ECO sized 24 drivers and buffered 22 nets (52 cells: 22 added, 30 resized,
limit 1,500), moved 15 cells by at most 8.64 um, and added no hold buffer.

==============================  ======================  =====================
Figure (sign-off)               base at the production  production revision
                                limits, before the ECO
==============================  ======================  =====================
pins over 0.9 ns                24 (worst 1.023 ns)     none
hold at fast, 60 ps             +0.027 ns               +0.027 ns
setup at slow                   +0.691 ns               +0.692 ns
hold buffers                    0.05%                   0.05% (none added)
==============================  ======================  =====================

The production run passes 29 checks, the frozen check among them, and the ECO's
own checks (frozen cells and tree, moves within 20 um, hold share) pass.

Both revisions against release 1.4
----------------------------------

Release 1.4's figures are from its recorded runs on 8725463, at the same
clock.

==============================  ====================  ====================  ====================
Figure                          1.4 base / prod.      1.6 base              1.6 production
==============================  ====================  ====================  ====================
macros                          13                    9                     9
die area                        5.258 mm2             4.873 mm2             the same outline
utilization                     55.64%                55.33%                55.34%
setup at slow                   +0.740 / +0.740 ns    +0.691 ns             +0.692 ns
hold at fast (40 / 60 ps)       +0.087 / +0.067 ns    +0.047 ns (40 ps)     +0.027 ns (60 ps)
ECO cells                       0 in the change       \-                    52
power, sustained window         32.748 / 32.746 mW    36.606 mW             36.611 mW
IR drop                         0.11%                 0.10%                 0.10%
clock skew                      0.143 / 0.141 ns      0.182 ns              0.193 ns
cells from synthesis            52,200                48,689                the same RTL
verdict                         SIGNOFF PASS          SIGNOFF OPEN (power)  SIGNOFF OPEN (power)
==============================  ====================  ====================  ====================

Views
-----

``make views`` built both revisions' hand-off views (GDS, netlists, LEF,
Liberty and SPEF at three corners, SDC), and ``make views-check`` timed each
Liberty model against the flat routed block at every corner: within 12.3 ps
(limit 20 ps), the worst at reg_ack's clock-to-output at slow. Its fault, a
clock-to-output arc of rpt_data[3] made 50 ps late, is caught.

The kit's decks
---------------

Both recorded GDS files (build/decks16, base SHA-256 2a219aeb, production
3a439623) went through the kit's decks in KLayout beside the other runs.

The stricter copy of the kit's antenna deck (the diode term taken out where a
diode is larger than 0.16 um2, as the sign-off notes give it) found no marker
in its 31 rule categories on either file (13 min 46 s and 13 min 15 s on one
core each).

The kit's full deck (``run_drc.py`` with the main tables, density and the extra
rules, in two processes with two density threads) took 1 h 50 min on each:

========================  ================================================================
Deck                      Result on both GDS
========================  ================================================================
stricter antenna          no marker
extra rules               no marker (maximum rule set: 0 errors)
main tables               6,656 metal1_pin_Offgrid, all inside the kit's SRAM layouts:
                          1,024 in each 1024x64 instance, and 1,024, 1,024 and 512 in the
                          512x64, 64x64 and 256x32 cells, where the deck reports a cell
                          once
density                   AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c, 121
                          markers: the fill that is left to the chip
========================  ================================================================

Each report holds 6,777 markers of the same 14 rules as release 1.5's. The
markers were counted by rule and by cell, and those of the top cell were
placed inside the 1024x64 macros' outlines; the density markers were not
located one by one.

Release runs
------------

``signoff run --release`` on both revisions (build/signoff/aoa_release16 in 29
min 30 s, build/signoff/aoa_eco_release16 in 25 min 36 s, beside the clean
rebuild and the decks) gives SIGNOFF FAIL, on the power goal alone, since the
release bars leave nothing open::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 36.606 (at most 34) [open: ...]
    SIGNOFF FAIL aoa_m1k (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL aoa_eco_m1k (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passes in both, the record check among them.

Clean rebuild
-------------

A clean clone of 342ebb9 ran ``make signoff SIGNOFF_FLAGS="-j 8"`` with an empty
home folder and a fixed copy of the limits beside it (/var/cache/aoa-clean16),
exit 0 in 37 min 56 s beside the decks. Both revisions gave SIGNOFF OPEN on the
power goal alone, with 29 and 30 checks passing, the record check among them:
every figure of runs/signoff.csv came out again (21 of 21 and 22 of 22). The
layout digests equal the recorded ones, and every own check passed and every
deliberate fault failed as it must. The production revision's clock report
joined ``make signoff`` after 342ebb9 and was not part of this run.

CI
--

``.ci/run`` passed with an empty home folder on clean clones of df50570 (6 min
33 s) and of 0bfb7e6 (6 min 3 s). The commits after 0bfb7e6 change only the
run record.

The layout
----------

doc/images/routed.png (``make routed-image``) shows the recorded base: banks 0
to 2 in row S1 on the south edge, bank 3 and the shorter bank 4 in row S2 with
the eigenvector store in the third column, the table over gap 1 in the center
band, and the manifold banks beside the corridor in the north row.

What was not run, and weaknesses
--------------------------------

* The power goal is missed by 2.61 mW on both revisions; neither is signed
  off.
* Seed 4's mutant 18 passes the locked bench and is caught only by the
  accumulator unit test. The bench is locked, so it is listed.
* The mutant proofs of the bank cover bank 4 and bank 0. Banks 1 to 3 differ
  from bank 0 only in the BANK parameter and were not proved on their own.
* The global route's margin is a few tracks; small changes of the placement
  moved it between 0 and 6 tracks in the trials.
* The Murphi pipeline model assumes a 1024x64 read is captured in the next
  cycle even when the bank is accessed again, which rests on the timing of
  finding 39; it leaves out register-port reads and resets.
* The sequencer's word, loader, host, read-back and frame-head gates have no
  wrong copy in the gating proofs.
