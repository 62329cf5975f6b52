Release 1.6.1: three repairs at the ports
=========================================

Release 1.6.1 is release 1.6 with three repairs of rules that the interface
page states and the release 1.6 RTL broke at its ports. The function, the
outline, the macros and the configurations (signoff/aoa_m1k.toml and
signoff/aoa_eco_m1k.toml) are release 1.6's. The repairs changed the logic of
three modules, so the block was laid out again from the RTL by the same flow,
and the production ECO ran again on the new base. The recorded runs are those
of ``make signoff SIGNOFF_FLAGS="--record -j 10"`` on 503cbce (45 min for both
revisions and their checks, beside the kit's decks and the proofs). Both
revisions give SIGNOFF OPEN, as release 1.6 did: every check passes but the
power goal, 36.39 mW against 34.0 mW.

The three faults
----------------

Each was found by directed stimulus at the block's ports with legal input.

1. A COV_I read of an entry above 35 returned a word of the cell that the loader
   was reading out. Such a read matches no slot and completes in the first cycle
   of the next frame. When it was sampled in the last cycle of a readout frame,
   that first cycle was also the return bus's capture of the readout's last
   words, and the register port took the loader's word (for example
   0x00028370, the I part of entry 31) in place of 0. The repair keeps the
   capture for the loader and forces the register port's word to 0 through a
   flag (cov_zero) that is loaded with the capture.
2. A CAL_COEF k write that landed between a pilot's calibration read of c_k
   (cycle 1 + k of its frame) and its update (cycle 12 + k) ended as the host's
   value plus the correction that the pilot had computed for the old value
   (old 0x237de4fe, host 0x9c4960fe, read 0x8af27fff), which is neither order
   of the write and the pilot. The update took its addend from the register in
   its third stage. One flag per coefficient (host_written) is now set by a
   host write and cleared by the calibration read, and it drops that
   coefficient's pilot update, so the host's value stays.
3. A load that the engine had requested before a CTRL write cleared enable or
   manifold_valid could still be granted after the write was acknowledged, with
   STATUS idle, so a host that went on to rewrite the manifold had a cell
   searched on a half-written one. The engine now withdraws its request when
   either bit falls and stays at the same cell, and the sequencer grants only a
   request that still stands in cycle 4, where it decides the load. A mend that
   refused the load but let the walk move on would pass over a cell at or above
   MIN_COUNT.

The Python model is a transaction model. It has no register-port covariance
read, takes a CAL_COEF write and a pilot in one order or the other, and runs the
engine without CTRL.enable, so none of the three cases is in it and it was not
changed. The Murphi pipeline model leaves out register-port reads.

Tests of the three rules
------------------------

The testbench gained one test of each rule inside runs that exist, so the
twelve runs that sign-off allows stay as they are. Each test fails on the RTL of
e9b314d (release 1.6 with the present testbench, in a scratch copy) and passes
on the repaired RTL:

* COV_I and COV_Q of entries 36 to 63 during six loads, in the limits run.
  All six loads fail::

      COV_I of cell 91 entry 39 read 0x0002d23b (then COV_Q 0xffffb7c8) during a load, expected 0

* CAL_COEF k against a pilot in flight with cal_hold clear, in the calhold run.
  40 of 92 writes fail::

      CAL_COEF 0 written as 0x1b95d4c1 in cycle -1 of a pilot's frame (old 0xe86b22f3)
      read 0x482cbbf2, expected the host value or its update 0x3e1acb53, not the host
      value plus the old value's correction

* CTRL.enable cleared around the load request, in the backpressure run. 3 of
  10 points fail::

      CTRL.enable cleared -33 cycles off the load frame of cell 90: STATUS 0x06 after
      reg_ack, then CELL_COUNT 20 and 20 40 frames later, expected 19

* CTRL.manifold_valid cleared around the load request, in the handover run. 2
  of 5 points fail::

      CTRL.manifold_valid cleared -30 cycles off the load frame of cell 90: STATUS 0x02
      after reg_ack, then CELL_COUNT 15 and 15 40 frames later, expected 14

Only writes that land early in the request frame can show the third fault:
later ones find the engine busy by the time STATUS is read. After both bits are
set again the cell must be the next one loaded, within 4 frames, which a mend
that let the walk move on would fail.

The calhold sweep first wrote in every second cycle. On that bench sign-off's
default mutant draw left mutant 97 (antenna 7's flag cleared at the other seven
calibration reads instead of its own), which lets a write in one cycle through.
The sweep now also writes in every cycle around the change of outcome, and
requires the change, from the pilot's update of the host value to the host
value, at one cycle later for each k, since the pilot reads c_k in cycle 1 + k.
On the repaired RTL it changes at offset -2 + k (100 writes). A scratch copy
with mutant 97 made by hand fails it: ``the update of the host value comes as
late as cycle -3 + k and the host value as early as cycle -3 + k``.

The mutant draws asked for one more step (Other checks of the RTL). With the
engine stopped at a request, the backpressure run sets CTRL.enable again by a
write that the core starts in each of the 36 cycles of the frame. The cell must
be loaded at the first frame cycle 0 at least two cycles after that start (Jacobi
chapter, Loading a window), so the load frame steps once along the sweep, between
starts in cycles 34 and 35.

Simulated time of the changed runs (Verilator):

============  ==========  ==========
Run           before      after
============  ==========  ==========
limits        2.781 ms    3.127 ms
calhold       2.557 ms    3.318 ms
backpressure  3.182 ms    4.977 ms
handover      1.618 ms    2.146 ms
============  ==========  ==========

The other eight runs keep their time and outcome. Sign-off's bench check takes
about 2 minutes at ten jobs.

Other checks of the RTL
-----------------------

* Sign-off's bench passes 16 of 16 in Verilator, and ``make bench-sim`` 12 of
  12 in the four-state simulator.
* Unit tests: the accumulator's 394,528 checks and the Jacobi engine's 26 pass,
  and the accumulator's four faults fail. The register port's and the search's
  unit tests were not run, since neither unit changed.
* The default mutant draw on the final bench (build/aoa/signoff/rtl2) catches
  28 of 30 (bar 26) and 18 of 20 (bar 14). Its survivors 13, 27, 95 and 100 are
  the mutations of the proofs entry_col_row6_bit17, music_cell_cycles_busy,
  jacobi_enable_clear_mask and jacobi_shift_left_open.
* Seeds 2 to 4, drawn on the repaired RTL with the bench before its tests of
  the three rules, cleared their bars but left four new survivors in the
  repaired logic, none equivalent: three weaken the calibration's flag for one
  coefficient, the fourth keeps the engine in REQUEST while enable is low. The
  calhold sweep and the backpressure run's new step catch all four, and drawn
  again on the final bench the seeds give 28, 29 and 27 of 30 and 19, 17 and
  19 of 20. Every survivor but seed 4's 18 is the mutation of an existing proof
  (record "Mutants", section Repaired interface rules).
* The 18 mutant proofs pass on the repaired RTL and their 18 wrong copies fail;
  every patch still applies (record "Mutants", section Repaired interface
  rules).
* The gating proofs pass 8 of 8 on the repaired RTL, with the repairs carried
  into the references of the accumulator and the Jacobi engine, and the 25 wrong
  copies fail, among them a new one in which cov_zero loads in every cycle of the
  host gate (it fails on u_sched.cov_zero at step 1,053, in 51 minutes). The
  accumulator's wrong copies were run one at a time rather than as the whole
  target, whose time limit the new one would pass. The calibration is cut out of
  these proofs, so its new flags have no gating proof (record "Gating proofs and
  load rates on the derivative", section On the repaired RTL).

Layout
------

The repairs add 9 flops with a reset (one flag per coefficient and cov_zero)
and change the load decision of the sequencer and the engine. A functional ECO
on the routed base would have needed spare flops in three places and a route to
each, against a flow that rebuilds the block from the RTL in about four
minutes and reproduces it byte for byte. So the base was laid out again, with
the flow, floorplan and settings of release 1.6 unchanged, and the production
ECO ran again on it. No ECO patch was written for the repairs.

=======================================  ===================  ===================
Figure (sign-off, recorded base)         release 1.6          release 1.6.1
                                         (affc0f7)            (503cbce)
=======================================  ===================  ===================
cells from synthesis                     48,689               48,630
registers                                8,638                8,647
cell area, routed                        1,014,297 um2        1,014,221 um2
utilization                              55.33%               55.33%
utilization with the ECO's allowance     55.85%               55.85%
global-route overflow                    0                    0
detailed route                           0 markers            0 markers
setup at slow                            +0.691 ns            +0.362 ns
hold at fast, 40 ps                      +0.047 ns            +0.053 ns
clock skew                               0.182 ns             0.168 ns
IR drop, worst rail                      0.10%                0.20% (VDD)
power, sustained window                  36.606 mW            36.387 mW
hold buffers                             0.05%                0.09%
=======================================  ===================  ===================

The worst setup path is now in the search, u_music.ai_one[1] to
u_music.projection_re[2][23], which the repairs do not touch. The placement
moved as a whole with the new netlist, and this path lost 0.33 ns with it. We
took the slack as it came, since it meets the period with margin and the
production ECO keeps it. The worst VDD drop, 2.37 mV, sits on a Metal1 rail at (1,029, 760)
um, against 3%.

Leads and macro paths at slow (runs/clock_report.txt, runs/macro_slacks.txt):

=======  ========  ===================  ===================
Type     lead      read slack           input slack
=======  ========  ===================  ===================
1024x64  1.335 ns  +1.078 to +1.176 ns  +5.407 to +5.462 ns
512x64   1.109 ns  +1.739 to +1.769 ns  +5.464 to +5.801 ns
table    1.045 ns  +3.093 ns            +5.711 ns
eigen    1.162 ns  +3.142 ns            +5.734 ns
=======  ========  ===================  ===================

The 1024x64 clock slews are at most 0.075 ns and their A_DOUT loads at most
7.2 fF, against 0.35 ns and 34 fF, on both revisions.

Power
-----

Sign-off gives 36.387 mW in the sustained window on the base, 0.22 mW under
release 1.6's recorded base and 2.39 mW over the goal of 34.0 mW. By the power
ledger (make power-ledger) against release 1.6's (runs/power/ledger_1_6_window.txt):

========================  ========  ========  ========
Class (mW)                1.6       1.6.1     change
========================  ========  ========  ========
ungated flops             1.80      1.84      +0.04
gated flops               9.72      9.70      -0.02
clock buffers             6.04      5.97      -0.07
clock gates               0.42      0.41      -0.01
logic                     5.06      4.97      -0.08
timing repair             2.16      2.09      -0.07
spares and others         0.37      0.37      0.00
macros                    11.05     11.05     0.00
total                     36.61     36.39     -0.22
========================  ========  ========  ========

The eight new flags are on the ungated tree (356 flops against 348). The rest
is the new layout's shorter nets and smaller clock trunk. The banks' 10.17 mW
is unchanged, so the goal stays open for the cause and with the three attempts
of release 1.6 (runs, Release 1.6, Power).

Production revision
-------------------

``make eco`` ran the ECO script unchanged on the new base. Sign-off at the
production limits first found 17 pins over 0.9 ns at slow, the worst the
remap37758/C and u_music._11720_/Y pins at 1.013 ns, and +0.033 ns of hold at
60 ps. The ECO sized 14 drivers and added 16 buffers (30 cells, limit 1,500)
and no hold buffer. The project's move check finds 3 cells moved, by at most
3.36 um; the ECO's own log gives 7.37 um as its largest move, which counts the
added buffers' legalization from the places where they were first put.

==============================  ======================  =====================
Figure (sign-off)               base at the production  production revision
                                limits, before the ECO
==============================  ======================  =====================
pins over 0.9 ns                17 (worst 1.013 ns)     none
hold at fast, 60 ps             +0.033 ns               +0.033 ns
setup at slow                   +0.362 ns               +0.362 ns
hold buffers                    0.09%                   0.09% (none added)
power, sustained window                                 36.385 mW
==============================  ======================  =====================

The frozen check (macros, 8,714 flops, 339 pins and the grid unchanged), the
move check and the hold share pass.

Views
-----

``make views`` built both revisions' hand-off views, and ``make views-check``
timed each Liberty model against the flat routed block at every corner: within
12.2 ps (limit 20 ps), the worst at reg_rdata[15]'s clock-to-output at slow. Its
fault, rpt_data[3]'s clock-to-output made 50 ps late, is caught.

The kit's decks
---------------

Both GDS files of the recorded runs (build/decks17, base SHA-256 339b4d07,
production 64514d43) went through the stricter copy of the kit's antenna deck
(the diode term taken out where a diode is larger than 0.16 um2, as the sign-off
notes give it): no marker in its 31 rule categories on either file (20 min on
one core for the production file, 61 min for the base beside other runs).

The kit's full deck (``run_drc.py`` with the main tables, density and the extra
rules, in two processes with two density threads) took 2 h 57 min on the
production file and 4 h 34 min on the base file beside the other runs, with the
same result on both. The extra rules found no marker
(maximum rule set: 0 errors). Its 6,777 markers are those of release 1.6, of the
same 14 rules: 6,656 metal1_pin_Offgrid in the kit's SRAM layouts (1,024 in the
512x64 cell, 1,024 in the 64x64, 512 in the 256x32, and 4,096 in the top cell,
every one inside one of the four 1024x64 instances' outlines by the DEF), and
121 of AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c and TM2.c, the fill that is
left to the chip.

Release runs and clean rebuild
------------------------------

``signoff run --release`` on the base (build/signoff/aoa_release161, 57 min at
three jobs beside the clean rebuild and the decks) gives SIGNOFF FAIL on the
power goal alone, since the release bars leave nothing open; the other 29
checks pass, the record check among them::

    FAIL  goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL aoa_m1k (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The production revision (build/signoff/aoa_eco_release161, 42 min at four jobs)
gives the same, with 30 checks passing::

    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL aoa_eco_m1k (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

A clean clone of 8dc5dcd ran ``make signoff SIGNOFF_FLAGS="-j 8"`` with an empty
home folder and a fixed copy of the limits beside it (/var/cache/clean161),
exit 0 in 64 min beside the other runs. Both revisions gave SIGNOFF OPEN on the
power goal alone, with 29 and 30 checks passing, the record check among them:
every figure of runs/signoff.csv came out again (21 of 21 and 22 of 22). The
layout digests equal the recorded ones, every own check passed and every
deliberate fault failed as it must. The commits after 8dc5dcd change the
testbench's backpressure run, the Jacobi chapter and the records, none of which
the layout reads.

CI
--

``.ci/run`` passed with an empty home folder on a clean clone of 98beb2a, the
final testbench, in 15 min beside the other runs. Its mutant check at the
default seed gives 2 of 2 with survivors 13, 27, 95 and 100, as on 84b21fb.

What was not run, and weaknesses
--------------------------------

* The power goal is missed by 2.39 mW on both revisions; neither is signed off.
* Seed 4's mutant 18 passes the bench and is caught only by the accumulator
  unit test, as in release 1.6.
* The calibration's new flags have no gating proof, since the calibration is
  cut out of the accumulator's miter.
* The Python model and the Murphi models do not hold the three cases (a
  register-port covariance read, a CAL_COEF write against a pilot in flight,
  CTRL.enable against a load), so neither checks the repairs.
* The interface page's spread of the search cycles (within 30 cycles for one
  to three words) was not measured again by the bench.
* The load-rate probe was not run on the repaired RTL.
* The backpressure run's enable sweep times loads through CELL_COUNT reads,
  which assume that the port starts each read at once. At a register clock of
  19.7 ns (a phase study, not one of the twelve runs) a read waits for the port
  and the sweep fails at two points; it passes at 14.3, 25, 31.3 and 40 ns.
