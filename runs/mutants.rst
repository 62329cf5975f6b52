Mutants
=======

We ran sign-off's mutant check alone, at its default seed, before and after the
bench change (``signoff run signoff/aoa.toml --only mutants -j 3``). It drew the
same 50 mutants both times, 30 over the whole RTL and 20 in the control logic,
with replacements for those that its proof showed equivalent or that its rule set
aside. Mutant 92 (u_music.rank never reset) was set aside and redrawn.

Before the change the bench caught 28 of 30 and 15 of 20, above the bars of 26
and 14, and seven mutants survived::

    note: survivor 13 (all): rtl/aoa_pkg.sv:39: bit 17 of 'remaining - (ANTENNAS - r)' stuck at 1, ...
    note: survivor 27 (all): rtl/aoa_music.sv:570: u_music.busy stuck at 1 as the condition of ...
    note: survivor 91 (control): rtl/aoa.sv:264: '~clear_busy' stuck at 1 in ...
    note: survivor 94 (control): rtl/aoa_cov_sched.sv:171: u_accumulator.u_sched.snap_pilot stuck at 0 ...
    note: survivor 100 (control): rtl/aoa_reg_core.sv:141: u_reg_core.write stuck at 0 in '~write', ...
    note: survivor 107 (control): rtl/aoa_jacobi.sv:587: u_jacobi.trace[34] stuck at 1 in '!trace[34]', ...
    note: survivor 112 (control): rtl/aoa_reg_core.sv:366: bit 17 of the value after 'report_count <= ...

Only mutant 112 changed a value that the host can read. It makes bit 17 of
REPORT_COUNT toggle in every core cycle. The bench read REPORT_COUNT once or twice
a run, and every read happened to fall in a cycle with the bit at 0. A scratch
build of the bench, with twenty reads a few cycles apart after the workload, saw
0x00000005 and 0x00020005 about equally often. The bench now reads SNAP_COUNT
and REPORT_COUNT eight times at different cycles whenever the block is quiet and
its counts are known (after the workload, after the gaps run's loads, and in every
reset value check, with CELL_COUNT as well). The mutant then fails four runs::

    workload: after the workload: REPORT_COUNT, read 2 (0x041): expected 0x00000005, read 0x00020005
    gaps: after the loads: REPORT_COUNT, read 2 (0x041): expected 0x00000016, read 0x00020016
    resets core: after power-up: REPORT_COUNT, read 2 (0x041): expected 0x00000000, read 0x00020000
    resets both: after both resets: REPORT_COUNT, read 1 (0x041): expected 0x00000000, read 0x00020000

The others are argued in the verification plan (Mutants). Mutants 13, 27, 91, 94
and 107 cannot change any port or register. Mutant 100 can, but only in
reg_rdata during a CAL_COEF write's reg_ack and in that reg_ack's cycle, which the
interface page did not define at the time. It survived this run and is dealt with
below.

==========================  ============  ==============  =============================
Draw                        Bar           Before          After
==========================  ============  ==============  =============================
all modules                 26 of 30      28 of 30        28 of 30 (13, 27 survive)
control logic               14 of 20      15 of 20        16 of 20 (91, 94, 100, 107)
==========================  ============  ==============  =============================

The after column is from the run in build/signoff/mutants_work2. With the same
bench, ``--only lock,design,bench,coverage`` passed, and the eleven runs took
16.4 s together in Verilator. Every run also passed in the four-state
simulator (``make bench-sim``). No other seed was drawn, and gate-level runs
were not part of this check.

Mutant 100
----------

Mutant 100 drops the write bit from is_coef in aoa_reg_core, so a CAL_COEF
write also goes through the coefficient wait state. The write still lands at
the start edge, but the wait state loads the coefficient into the read data,
and the write's reg_ack shows the value just written instead of 0. The bench
could not tell, because the interface page defined reg_rdata for reads only.

We read the register core and wrote down what it gives. At the start of a write
the read data takes the plain read multiplexer's value for that address, before
the write lands, and the register port passes it on at reg_ack. The multiplexer
decodes every register except CAL_COEF k, COV_I, TABLE_DATA and MAN_DATA_HI, and
gives 0 for those and for every address that no register holds. So a write
returns what a read in its place would have returned, except that CAL_COEF k,
COV_I and TABLE_DATA return 0. The interface page now says so (Register port and
Register notes).

The bench keeps its own copy of every register it writes, with the stored
limits of MIN_COUNT and SWEEPS, the MAN_ADDR step after each MAN_DATA_HI write
and the reset values after a core reset. Every write compares reg_rdata at its
reg_ack with that copy. A write that a reset meets is not checked, and in the
port and both-reset runs its register is left out until it is written again.
The gaps run now also writes COV_I and TABLE_DATA with both selects on a quiet
cell. With the mutant applied by hand to a scratch copy of the RTL, three runs
fail at their first coefficient write and the other eight pass::

    gaps: write of 0x7fff7fff to 0x010 answered 0x7fff7fff, expected 0x00000000
    halving: write of 0x80008000 to 0x010 answered 0x80008000, expected 0x00000000
    fullscale: write of 0x7fff7fff to 0x010 answered 0x7fff7fff, expected 0x00000000

The mutant check, run again alone at its default seed, drew the same 50 mutants
and now catches 100 in the halving run::

    100,control,caught,test=halving,"rtl/aoa_reg_core.sv:141: u_reg_core.write stuck at 0 in '~write', ..."

==========================  ============  ==============  =============================
Draw                        Bar           Before          After
==========================  ============  ==============  =============================
all modules                 26 of 30      28 of 30        28 of 30 (13, 27 survive)
control logic               14 of 20      16 of 20        17 of 20 (91, 94, 107)
==========================  ============  ==============  =============================

The after column is from the run in build/signoff/mutants_work3, and the before
column from build/signoff/mutants_work2. With the new bench,
``--only lock,design,bench,coverage`` passed in build/signoff/m100_check. The
runs checked between 45 (halving) and 4,369 (backpressure) write answers each,
and the eleven runs took 11.6 s together in Verilator. Every run also passed in
the four-state simulator (``make bench-sim``). The extra core cycle that the
mutant adds to a CAL_COEF write is still not checked, since the interface gives
an access's length only roughly.

Second draw
-----------

The check was run once more at seed 2 on release 1.1's RTL (out folder
build/signoff/mutants_seed2, 315 s at six jobs)::

    PASS  mutants      2 of 2 items passed, 315 s
        note: survivor 2 (all): rtl/aoa_calib.sv:288: bit 7 of '24'(scaled_i[unit]) + addend_i' stuck at 1 in 'half_i > 23'sd2047', ...
        note: survivor 22 (all): rtl/aoa.sv:264: '~clear_busy' stuck at 1, in the logic of u_jacobi.enable
        note: survivor 30 (all): rtl/aoa_music_peaks.sv:44: bit 1 of the value after 'lead = 5'(i);' stuck at 1 ...
        note: survivor 31 (all): rtl/aoa_jacobi.sv:588: bit 2 of the value after 'shift_next = 6'(bit_index - 21);' stuck at 0 ...
        note: survivor 105 (control): rtl/aoa_music.sv:583: u_music.finish_now stuck at 0 as the condition of 'if (finish_now) begin' ...
        note: survivor 107 (control): rtl/aoa_jacobi.sv:1505: u_jacobi.control[5] stuck at 1

It catches 26 of 30 and 18 of 20, so the bars hold, but four of the six
survivors are real gaps in the bench. Each was shown with the check's own
mutated netlist, built in Verilator against a scratch copy of the bench with one
more step against the model, in a folder outside the repository:

==========================  ========  ====  ====  ====  ====  =====  =====
Probe step                  Design    2     22    30    31    105    107
==========================  ========  ====  ====  ====  ====  =====  =====
search, CELL_RESULT read    pass      pass  pass  pass  pass  fail   pass
OFF_THRESHOLD 3389          pass      pass  pass  pass  pass  fail   fail
weak windows                pass      pass  pass  pass  fail  fail   pass
mixed manifold norms        pass      pass  pass  fail  pass  fail   pass
==========================  ========  ====  ====  ====  ====  =====  =====

Mutant 2 was shown equivalent by trying all 2^24 sums of its compare, and 22 by
a k-induction proof that the clear_busy mask never changes the Jacobi enable
(the argument of 91 in the first draw). The bench is frozen for release 1.1, so
the four probe steps are not in the repository, and mutants 30, 31, 105 and 107
stay open as listed in the verification plan (Mutants), with the test that each
needs.

New bench steps and three draws
-------------------------------

The bench now tests the four gaps of the second draw and three more that a
third draw found. The steps are in the verification plan (Runs), and every
expected value comes from the model through ``tests/gen_cases.py``:

* CELL_RESULT is read after every engine run and compared with the model's
  source count and sweeps and with the cell's words (every run that starts the
  engine).
* OFF_THRESHOLD of 1,729 and 1,728 with SWEEPS 10, between a window's second and
  third sweep measures and equal to its third (limits).
* Ten weak windows with traces from 1 to 2,047 (fullscale).
* A written manifold of low and mixed norms, with a source on antenna 0, one in
  phase on every antenna and one on antenna 7 that gives no maximum (search).
* Core resets in the three cycles after a snapshot, and both resets pulsed in
  test mode (core reset run).
* The 211 unmapped addresses one bit away from a register (gaps).

The number of runs stays at eleven. With the final bench,
``--only bench,coverage`` passed in build/signoff/bench12. The runs took 21.9 s
together in Verilator, against 11.6 s in build/signoff/m100_check, on a machine
that was busy with other work at the time. Line coverage stayed at 98.8%, and
branch coverage went from 790 to 791 of 810, both against that run. Every run
also passed in the four-state simulator (``make bench-sim``).

The draws were run alone at six jobs, one after the other, with the bench of
the first four items. The search run did not yet have its source on antenna 7,
and bearing 300 of the low-norm manifold still used antenna 7. Moving it off
that antenna left the words of the other two sources as they were. The default
seed drew the same 50 mutants as before:

==========  =====================================  ========  ========  =====
Seed        Out folder                             All       Control   Time
==========  =====================================  ========  ========  =====
default     build/signoff/mutants_s1_12            28 of 30  18 of 20  334 s
2           build/signoff/mutants_s2_12            28 of 30  20 of 20  358 s
3           build/signoff/mutants_s3               27 of 30  17 of 20  368 s
==========  =====================================  ========  ========  =====

At the default seed mutants 13, 27, 91 and 94 survive, as before, and are
argued in the verification plan. Mutant 107 (the bit-17 step of the block shift)
is now caught in the search run. It had been recorded as equivalent because we
read its change as a sign test on every step of the loop, but it acts on one
step only::

    107,control,caught,test=search,"rtl/aoa_jacobi.sv:587: u_jacobi.trace[34] stuck at 1 in '!trace[34]', in the logic of u_jacobi.shift_next"

At seed 2 only the two equivalent mutants survive::

    note: survivor 2 (all): rtl/aoa_calib.sv:288: bit 7 of '24'(scaled_i[unit]) + addend_i' stuck at 1 in 'half_i > 23'sd2047', ...
    note: survivor 22 (all): rtl/aoa.sv:264: '~clear_busy' stuck at 1, in the logic of u_jacobi.enable
    30,all,caught,test=search,...
    31,all,caught,test=fullscale,...
    105,control,caught,"test=resets,domain=core,seed=1",...
    107,control,caught,test=limits,rtl/aoa_jacobi.sv:1505: u_jacobi.control[5] stuck at 1

The check's own mutated netlist of the second draw
(build/signoff/mutants_seed2/mutants) was also built in Verilator with the final
bench, in a folder outside the repository, and every run was made with each of
the four mutants and with none. The unmutated netlist passes all eleven runs,
and each mutant fails at least one, with these first failures::

    30, search: BENCH FAIL [2496044.750 ns] search: cell 30 word 0: 3c644485fa001999 (cell 30 bearing 100 ...), the model gives 3d2c44869c402000 (cell 30 bearing 300 ...)
    31, fullscale: BENCH FAIL [2335069.750 ns] fullscale: cell 21 word 0: 2a618477d10e4055 (... power 53518*2^(119-142) ...), the model gives 2a618475b6174055 (... power 46615*2^(117-142) ...)
    105, resets core: BENCH FAIL [1285469.750 ns] resets core: cell 8: CELL_RESULT gives 0 sources and 4 sweeps, the model 1 and 4
    107, limits: BENCH FAIL [1964244.750 ns] limits: cell 66 word 0: 84968a8ea784ffff (... sweeps 10 ...), the model gives 8496838ea782ffff (... sweeps 3 ...)

Mutant 105 fails eight of the eleven runs (all but gaps, halving and the port
reset run), 30, 31 and 107 one each.

Seed 3 left six survivors::

    note: survivor 2 (all): rtl/aoa_snap_in.sv:30: u_accumulator.u_snap_in.accepted is never reset
    note: survivor 14 (all): rtl/aoa_reg_core.sv:142: u_reg_core.addr[2] stuck at 0 in 'addr == ADDR_COV_I', ...
    note: survivor 21 (all): rtl/aoa_reset_sync.sv:15: u_core_reset.test_mode stuck at 0 in 'rst_in_n | test_mode', ...
    note: survivor 93 (control): rtl/aoa_music.sv:560: 'reports == 2'd0' stuck at 0, in the logic of u_music.finish_now
    note: survivor 94 (control): rtl/aoa_music_power.sv:117: the case match for 'IDLE: begin' inverted, in the logic of u_music.u_power.term
    note: survivor 107 (control): rtl/aoa_jacobi.sv:1138: u_jacobi.tag_valid[3] stuck at 1

Mutants 14, 21 and 93 were gaps: no run read an unmapped address next to COV_I,
raised test_mode, or searched a cell that has sources and no local maximum. The
source on antenna 7 and the last two items above test them. The draw was not repeated, so they were shown
the same way, with that draw's mutated netlist and the final bench. The
unmutated netlist passes every run, mutants 2, 94 and 107 pass every run, and
the three gaps fail::

    14, gaps: BENCH FAIL [2372494.750 ns] gaps: unmapped address 0x035 next to 0x015 (0x035): expected 0x00000000, read 0x0011f202
    21, resets core: BENCH FAIL [487094.750 ns] resets core: STATUS after resets in test mode (0x001): expected 0x00000006, read 0x00000002
    93, search: BENCH FAIL [2654294.750 ns] search: CELL_RESULT 0x0000411f names cell 31, which the step did not load

Mutants 2 and 94 are equivalent, each with a small SBY proof (abc pdr) of a
miter between the RTL and the mutated logic, and each miter fails on a
deliberately wrong copy. Mutant 107 is equivalent by an argument over the
readers of the multiplier's sum register, which is written down in the
verification plan (Mutants, third table) but not proved. The proofs and the
probe builds stay outside the repository.

==========================  ============  ==============  =============================
Draw                        Bar           Before          After
==========================  ============  ==============  =============================
default seed, all           26 of 30      28 of 30        28 of 30 (13, 27 equivalent)
default seed, control       14 of 20      17 of 20        18 of 20 (91, 94 equivalent)
seed 2, all                 26 of 30      26 of 30        28 of 30 (2, 22 equivalent)
seed 2, control             14 of 20      18 of 20        20 of 20
seed 3, all                 26 of 30                      27 of 30 (2 equivalent; 14, 21 now tested)
seed 3, control             14 of 20                      17 of 20 (94, 107 equivalent; 93 now tested)
==========================  ============  ==============  =============================

The before column is from build/signoff/mutants_work3 and
build/signoff/mutants_seed2, and the after column from the three folders above.
Seed 3's figures are those of its only draw, made before the tests of 14, 21 and
93 were added. Gate-level runs of the new steps were not part of this check.

Fourth draw and the proofs (before the bench lock)
--------------------------------------------------

The bench is locked for the power recovery of release 1.3, so it got its last
tests first. A fourth draw (``--seed 4``, out folder build/signoff/mutants_s4,
310 s at six jobs) was run once with the bench of release 1.2 and caught 28 of
30 and 18 of 20::

    note: survivor 4 (all): rtl/aoa_sram_256x32.sv:11: u_accumulator.u_sched.u_table.addr[7] stuck at 1 at pin A_ADDR of u_accumulator.u_sched.u_table.u_macro
    note: survivor 16 (all): rtl/aoa_music_power.sv:262: bit 1 of a constant inverted in 'weighted_zero ? 8'd0 : exponent_sum[7:0]', ...
    note: survivor 90 (control): rtl/aoa_cov_sched.sv:322: '~cov_read_done' stuck at 1 in 'frame_last & ~readout_next & cov_read_req & ~cov_busy & ~cov_read_done', ...
    note: survivor 101 (control): rtl/aoa_cov_sched.sv:338: u_accumulator.u_sched.frame_last inverted as the condition of 'if (frame_last) begin', ...

Mutants 90 and 101 fetch the wrong accumulator when a COV_I read reaches the
core within about a frame of the previous COV_I read's end, and 16 sends a power
of 0 with pexp 2, which needs a manifold word that changes between the scan and
the peak's second reading. The port and backpressure runs got a step each, and
the interface page now says what they check. Mutant 4 changes no port or
register and is proved equivalent (tests/proofs/cov_sched_table_addr7). The
new steps were shown on the check's own mutated netlist of that draw, rebuilt
in Verilator with the new bench outside the repository: the unmutated netlist
and mutant 4 pass all eleven runs, and each of 16, 90 and 101 fails the run
named above and no other, with these failures::

    16, backpressure: cell 42: 543c84020000ffff (cell 42 bearing 60 sources 2 rank 0 sweeps 4 power 0*2^(2-142) fit 65535) with bearing 60 written as 0, the model gives 543c848e9c3effe6 (... power 39998*2^(142-142) fit 65510), or 543c84000000ffff (... power 0*2^(0-142) fit 65535) from the new words
    90, resets port: COV_I read at once after a read of entry 29 of cell 3 cut by a port reset: cell 50 entry 3 read (-57898, 597398), expected (462590, -135676)
    101, resets port: COV_I read at once after a read of entry 0 of cell 3 cut by a port reset: cell 50 entry 35 read (7311711, 0), expected (7020909, 0)

Mutant 90 fails all 32 of its cut reads and 101 fails 25 of 32, each series
starting 0.78 ns earlier in the frame. With the bench's old host, which
changed reg_req at the rising edge of reg_clk, the netlist's port saw a request
one cycle later than the RTL's, and 101 was caught in about 5% of the tries. The
host now acts at the falling edge, in every run.

Every survivor that the verification plan had argued equivalent now has an SBY
proof in tests/proofs (Mutants, Proofs of the equivalent survivors), seed-3
mutant 107 among them, so no survivor rests on an argument alone.
``make mutant-proofs`` passed in 2 min 30 s at four jobs, and
``make mutant-proofs-fault``, which runs each proof on a wrong copy of its
change, passed in 1 min 46 s with every wrong copy failing.

With the final bench every draw was run once more. The default seed ran inside
the recorded sign-off of release 1.2 (build/signoff/aoa), the others alone at
three jobs beside it:

==========  ==================================  ========  ========  =============================================
Seed        Out folder                          All       Control   Survivors, all proved equivalent
==========  ==================================  ========  ========  =============================================
default     build/signoff/aoa                   28 of 30  18 of 20  13, 27; 91, 94
2           build/signoff/mutants_s2_18         28 of 30  20 of 20  2, 22
3           build/signoff/mutants_s3_18         29 of 30  18 of 20  2; 94, 107
4           build/signoff/mutants_s4_18         29 of 30  20 of 20  4
==========  ==================================  ========  ========  =============================================

Weaknesses that stay:

* Mutant 101's test depends on the phase of the two clocks. It is caught in 25 of
  32 tries, and a slower host would blunt it.
* Mutant 16's test accepts the model's word or its zero-power form, because the
  interface leaves free which words the search sees. If the timing moved so that
  the search saw the old words, the mutant would pass.
* The proof of mutant 4 covers the sequencer and a register core. That the lanes
  load acc_shift only with acc_valid and the banks use the window mode only at
  their third stage is read from the RTL, not proved.
* The proofs model each SRAM as a free word at every read, and hold scan_en and
  test_mode at 0, so scan and test mode are not covered by them.
* Gate-level runs of the new steps were made by sign-off's gatesim check on the
  final netlists (in the recorded runs), not on the mutants' netlists.

Release 1.3
-----------

The bench is locked for release 1.3, so the gated RTL gets no new test. Its
default draw ran in the recorded sign-off of release 1.3 (build/signoff/aoa,
commit 8f56b30) and in the landing check before it (build/signoff/ci13). It
caught 28 of 30 and 18 of 20, and the check's own proof set aside one mutant of
the first draw and three of the control draw as changing no output (mutants
that only open a gate more often among them). The four survivors are the
default survivors of release 1.2 under new numbers, and their proofs pass on the
gated RTL:

========  =======  ==============================  ===========================
Survivor  Draw     Release 1.2's number            Proof
========  =======  ==============================  ===========================
6         all      27                              music_cell_cycles_busy
13        all      13                              entry_col_row6_bit17
92        control  91                              jacobi_enable_clear_mask
94        control  94                              cov_sched_pilot_table_read
========  =======  ==============================  ===========================

Three proofs needed changes on the gated RTL (runs, Release 1.3, The default
mutant draw). No survivor is a weakness of the bench. Seeds 2 to 4 were not
drawn again on the gated RTL, so their mutants' numbers and survivors there are
not known; their proofs all pass on it.

Release 1.4
-----------

Release 1.4 adds CTRL.cal_hold. The register core stores bit 2 of a CTRL write
with the other settings and reads it back, and the calibration samples it as a
pilot is taken, so a held pilot updates no coefficient. The bench got a cal_hold
run in the same release (verification plan, Runs). We drew the default seed and
seeds 2 to 4 again on this RTL, with the bench of commit 4e19059, two draws at a
time at four jobs each (``signoff run signoff/aoa.toml --only mutants --seed N
-j 4``).

A first attempt, before the bench knew the new bit, stopped at the check's own
run without mutants, because the limits run still expected CTRL bit 2 to read 0::

    error run: with no mutant on, run test=limits of aoa_tb does not pass on the RTL as Yosys reads it: BENCH FAIL [9857.250 ns] limits: CTRL reserved bits (0x003): expected 0x00000000, read 0x00000004

With the new bench every draw passes its bars:

==========  =========================  ========  ========  =====  ==========================
Seed        Out folder                 All       Control   Time   Survivors
==========  =========================  ========  ========  =====  ==========================
default     build/signoff/m14_default  28 of 30  18 of 20  459 s  6, 13; 92, 94
2           build/signoff/m14_s2       28 of 30  18 of 20  589 s  2, 22; 104, 110
3           build/signoff/m14_s3       27 of 30  17 of 20  543 s  2, 4, 14; 93, 102, 104
4           build/signoff/m14_s4       28 of 30  19 of 20  561 s  1, 4; 112
==========  =========================  ========  ========  =====  ==========================

The check's own proof replaced 4 mutants of the default draw, 3 of seed 2, 2 of
seed 3 and 3 of seed 4 as changing no output, and its rule set aside and redrew
mutants 6 and 101 of seed 2 and 17 and 111 of seed 4. Only one drawn mutant
touches the new bit (mutant 28 of seed 2, the CTRL decode in front of cal_hold),
and the gaps run catches it.

The default draw gives the four survivors of release 1.3 under the same numbers.
Seeds 2 to 4 had not been drawn on the gated RTL before. Of their survivors, six
are mutants proved equivalent in earlier releases, five are new and proved here,
one changes only the timing of the post-reset clear, and one hangs the register
port:

=============  ===============================================  =========================================
Survivor       Change                                           Answer
=============  ===============================================  =========================================
default 6      aoa_music: cell_cycles counts while idle         proved, music_cell_cycles_busy
default 13     entry_col: bit 17 of the row-6 step held at 1    proved, entry_col_row6_bit17
default 92     aoa: Jacobi enable not masked by clear_busy      proved, jacobi_enable_clear_mask
default 94     aoa_cov_sched: slot-0 table read for a pilot     proved, cov_sched_pilot_table_read
seed 2, 2      aoa_calib: bit 6 forced at the upper clip        proved, calib_clip_half_bit6
seed 2, 22     as default 92                                    proved, jacobi_enable_clear_mask
seed 2, 104    aoa_cov_sched: host gate always open             proved, cov_sched_host_gate_open (new)
seed 2, 110    aoa_jacobi: sort gate always open                proved, jacobi_sort_gate_open (new)
seed 3, 2      aoa_snap_in: accepted without its reset          proved, snap_in_accepted_reset
seed 3, 4      aoa_jacobi: off-diagonal sum cleared in SCALE    proved, jacobi_off_gate_scale (new)
seed 3, 14     post-clear gate cell clocked by the inverted     not equivalent, and not testable from
               clock                                            the interface page (below)
seed 3, 93     aoa_music_power: IDLE arm inverted for term      proved, music_power_term_idle
seed 3, 102    aoa_cov_bank: bank 7 stage2_valid without reset  proved, cov_bank_stage2_reset (new)
seed 3, 104    aoa_jacobi: tag_valid[3] stuck at 1              proved, jacobi_tag_valid
seed 4, 1      aoa_cov_sched: host gate always open             proved, cov_sched_host_gate_open (new)
seed 4, 4      table macro address bit 7 held at 1              proved, cov_sched_table_addr7
seed 4, 112    aoa_cov_sched: cov_skip never set                killed by the limits run (below)
=============  ===============================================  =========================================

Seed 3's 93 and 104 are the 94 and 107 of release 1.2's seed-3 draw. Seed 2's
104 and seed 4's 1 hold different inputs of the same OR at 1, which leaves the
gate's enable at 1 in both, so one proof serves both.

Four of the new survivors only open a clock gate more often, at three gates. The
host gate of
the sequencer (seed 2, 104, and seed 4, 1) opens in every cycle. Every register
behind it would load its own value whenever the design's gate is closed, once a
reset has run: from a power-up state a covariance read can sit in the return
stages with cov_busy low, where the mutant loads cov_read_done and the design
does not, so the proof starts in reset and leaves later resets free (abc pdr,
7 s). The sort gate of the Jacobi engine (seed 2, 110) also loads the sort's
input registers outside SORT. They are read only by an insert, in sort steps 1 to
8, which takes the value loaded in the step before. The sort itself also loads
during a reset, so its values, indices and smallest value may differ until the
next cell's sort refills them. The proof shows them equal wherever they are
read, a slot being read only while it is valid or counted in sources (smtbmc z3,
k-induction of depth 2, 14 s). In the off-diagonal gate (seed 3, 4) the sum is
cleared in every SCALE cycle in place of the last one, and it is read only at the
sweep end in ROTATE, after SCALE has cleared it in both (smtbmc z3, 15 s).

The bank mutant (seed 3, 102) leaves stage2_valid set when a reset meets an
accumulate in flight. The reset holds for at least two edges behind its
synchronizer, so the flag is cleared at the first of them, but in that edge the
bank's read and product registers load words that the design does not load. Both
are loaded again before they are read, the read register at the next read-back
and the product register with the next accumulate. The proof runs the sequencer
with bank 7 in each copy, the other banks' words as one free input, from a reset
with later resets free (abc pdr with aigsmt z3, 6 s). Its wrong copy fails only
after the 512-cycle clear, so Yosys's simulator replays the trace.

Mutant 14 of seed 3 clocks the clock gate cell of the post-reset clear with the
inverted core clock. The clear's registers then move at the falling edge, and
the whole clear runs one core cycle early. A scratch simulation of the sequencer
outside the repository, with this change made by hand, saw the first clear
write and the fall of clear_busy each one edge earlier than in the design. The
mutant therefore moves STATUS.ready, snap_ready and a waiting reg_ack one core
cycle earlier after a core reset. The interface page gives the clear as about
520 core cycles (Covariance accumulation), so no test written from it can tell,
and no proof can show the mutant equivalent. It is listed as a weakness below.

Mutant 112 of seed 4 never sets cov_skip, so a COV_I read of an entry from 36
to 63 never completes. COV_SELECT stores its 6-bit entry field as written,
although the interface page names entries 0 to 35, and the design answers such
a read with 0 at the next frame end. In the mutant the read waits for a fetch
that no slot makes, cov_busy stays high, and the register port holds the access
until a core reset.
A scratch simulation of the sequencer outside the repository, with a read of
entry 36 of cell 5, saw cov_read_done 21 cycles after the request in the design
and never in the mutant. No run reads COV_I after such a COV_SELECT write (the
limits run writes 0xFFFFFFFF to COV_SELECT and reads only COV_SELECT back). The
test that it needs, for the bench, is this:

* After the clear, write COV_SELECT with 0x00002405 (cell 5, entry 36), read
  COV_I and then ID.
* The interface page (Register port) has the block raise reg_ack for every
  access, so the COV_I read must be acknowledged within the bench's access time
  limit, and the read of ID must return 0x414F4101. The word of the COV_I read is
  not given for entries 36 to 63, so it is not checked. The design returns 0.

The limits run now has that step. It reads COV_I after cell 5 and entry 36 right
after the clear, and again after entry 63 of cell 65 once the MIN_COUNT step has
put 100 snapshots in that window. After each it reads ID and then a valid entry of
the same cell (35 of cell 5, 27 of cell 65) against the bench's accumulator. The
bench waits 200 register cycles for the reg_ack. On a scratch copy of the RTL
with cov_skip never set, the run fails at the first such read. Verilator stops at
the first line below, and the four-state simulator gives both::

    BENCH FAIL [15932.250 ns] limits: no reg_ack for the read of 0x031
    BENCH FAIL [15957.250 ns] limits: COV_I read of cell 5 entry 36 not acknowledged within 200 register cycles

A copy of the bench without the entry-36 read fails at the entry-63 read
(1,818,857 ns). The design passes the run. With the new bench we ran the seed-4
draw again (``signoff run signoff/aoa_calhold.toml --only mutants --seed 4 -j
4``), and mutant 112 is caught by the limits run:

==========  =========================  ========  ========  =====  ==========================
Seed        Out folder                 All       Control   Time   Survivors
==========  =========================  ========  ========  =====  ==========================
4, before   build/signoff/m14_s4       28 of 30  19 of 20  561 s  1, 4; 112
4, after    build/signoff/b14b_s4      28 of 30  20 of 20  348 s  1, 4
==========  =========================  ========  ========  =====  ==========================

The draw is the same mutant for mutant, with 17 and 111 set aside and redrawn as before.
The bench, design and coverage checks pass with the new step
(build/signoff/b14b_bench, lines 98.9% and branches 97.9% as before), and every
run passes in the four-state simulator (build/b14b_sim).

The proofs
~~~~~~~~~~

The existing proofs first ran unchanged on the new RTL. Two of the survivor
proofs failed, because their miters left the new cal_hold input of aoa_calib and
aoa_accumulator open, and each copy took its own free value::

    calib_clip_half_bit6 mutant: FAIL: the proof did not give PASS
      failed assertion miter.\next.u_design.pilot_held
    cov_sched_pilot_table_read mutant: FAIL: the proof did not give PASS

Their miters now drive cal_hold as one free input of both copies, the register
core instances name the new output, and the table-address miter compares it
between its two cores. The gating proofs of aoa_reg_core and aoa_accumulator
could not build a model, because release 1.2's modules have no cal_hold port::

    ERROR: No matching port in gold module was found for \cal_hold!

Their reference copy of release 1.2 now gets the cal_hold change as a patch
(tests/proofs/gating/release12_cal_hold.patch, the same edits as the RTL commit,
applied with no fuzz) before the miter is built. The gated RTL as it stands is
then compared with release 1.2 plus cal_hold, so the proofs still show the gates
exact, and the new register and its path are compared like any other. Two more
wrong copies show that: cal_hold loaded from data bit 1, and the calibration's
cal_hold input tied low.

=============================  =============================  ===========================================
Target                         Result                         Notes
=============================  =============================  ===========================================
``make mutant-proofs``         13 of 13 pass, 3 min 49 s      four new proofs, at four jobs
``make mutant-proofs-fault``   13 of 13 wrong copies fail     2 min 11 s, at four jobs
``make gating-proofs``         8 of 8 pass, 1 min 44 s        aoa_music 67 s, the rest 17 s or less
``make gating-proofs-fault``   17 of 17 wrong copies fail     14 min, read_held_no_capture 672 s
=============================  =============================  ===========================================

The targets ran with BUILD=build/m14_proofs and build/m14_proofs_fault and with
GATING_WORK=build/m14_gating. The wrong copy of jacobi_tag_valid now fails first on
``next.u_design.hold_real`` in place of ``next.u_design.radius``.

The two weak tests of release 1.2's fourth draw were answered with the bench
unlocked (verification plan). Both were shown on scratch copies of the RTL,
outside the repository, in Verilator:

* Mutant 16 (the power's exponent of a zero power with bit 1 inverted). The
  zero-power step now searches the same window six times, writing the zeroed
  words 900 cycles later each time; every word must be exact, the outcome may
  change only once, and at least one search must see the new words (the design
  sees them in 4 of 6). The mutant fails four of the searches with pexp 2 where
  the exact word has 0.
* Mutant 101 (the selection loaded at the wrong frame edge). Its recorded
  behaviour, rebuilt on the present RTL, is now caught in 22 to 24 of 64 cut
  reads at each of four start phases with a 25 ns register clock (the old step:
  15 of 32), and in 1 to 28 of 64 from 24.7 to 29 ns. At 29.5 ns and slower
  neither the old step nor the new one catches it, because the port's handshake
  and the next read then take longer than the roughly 34 cycles that the mutant
  leaves. The literal mutation on the present RTL, where the condition stands
  behind a gate that opens only at the frame's end or in reset, fails every
  COV_I read.

Not run or not covered:

* Mutant 101's test misses with a register clock of 29.5 ns or slower.
* Mutant 14 of seed 3 stays a survivor that neither a proof nor an interface test
  answers. A test could kill it only if the interface page gave the length of the
  clear to the core cycle.
* The word of a COV_I read of entry 36 to 63, which answers mutant 112 of seed 4,
  is not checked, because the interface page does not give it.
* The proof of mutant 102 models the reset as held for at least one edge of a
  single clock, which the core's synchronizer gives with two. A reset pulse with
  no edge in it is not covered.
* The host gate proof starts in reset. A power-up state with a covariance read in
  flight and cov_busy low would break it, and no reset leaves one.
* The draws were not repeated with gate-level runs, and the gating trial
  (``make gating-trial``) was not run, since it compares the present module with
  itself.

Release 1.5
-----------

The bench is locked, so the faster part is judged by the released bench at
6.510 ns. The default draw on the release 1.5 RTL (build/signoff/m15_default,
``signoff run signoff/aoa_153m6.toml --only coverage,mutants``, on the RTL of
the merged units before the split sum and the read enables) caught 28 of 30 and
19 of 20 in the control logic, against bars of 26 and 14, and coverage reached
98.9% of lines and 97.8% of branches. The recorded base run drew again on the final
RTL (build/signoff/aoa_153m6): 93.3% and 95.0%, with the same three survivors
(99 is numbered 100 there). Three mutants were set aside by rule (idle
macro pins or unused reads). The survivors:

* 13: bit 17 of the row-6 step in entry_col, which now feeds the sequencer's
  one-hot column select. It is the mutation that entry_col_row6_bit17 proves
  equivalent on the package function.
* 27: the search's cycle count loaded in every cycle. music_cell_cycles_busy
  proves it equivalent; its patch was carried to the retimed search.
* 99: the Jacobi engine's left shift loaded in every step of the sequence
  clock, not only at scaling step 0. The new proof jacobi_shift_left_open shows
  that the shift is read only from scaling step 4 on and that the trace behind it
  does not change during scaling, so both copies hold the same shift wherever it
  is read (k-induction with z3, 11 s). Its wrong copy takes the shift at step 4
  and fails, also in a plain eight-step search without the proof's own
  assertion.

The 13 proofs of release 1.4 pass on the new RTL with their patches regenerated
for the same mutations, and each wrong copy fails. Seeds 2 to 4 were not drawn
again on the release 1.5 RTL.

The macros' read enables from registers (86b3a1c) and the power change
(0d8baf9) broke three proofs, which the record above had counted as passing
before those commits:

* cov_sched_pilot_table_read failed in its base case on u_sched.table_read,
  the table's new read enable, which follows table_enable. With it unchecked
  like table_enable, and the banks' stage-4 mode registers like stage 3's, the
  induction step ran into the 600 s limit under z3. The miter now states that
  each copy's table_read is table_enable without table_write, and that the
  banks' stage-4 mode and carries are equal whenever stage 4 is valid, and the
  proof runs on smtbmc with yices at the same depth of 2 (57 s). No sum in its
  cone is wider than 32 bits, so the installed Yices's fault on 64-bit sums does
  not apply.
* cov_sched_table_addr7 and cov_bank_stage2_reset no longer applied; their
  patches were made again with the same mutations. The bank proof then found a
  real difference in the stage words, because the mutant's stale stage2_valid
  also opens the new command gate, so the stage words and modes are unchecked
  and the miter asserts each of them, with read_held, product_held and the
  carries, equal wherever its stage is valid (7 s).

On the final RTL all 14 proofs pass (``make -k -j 3 mutant-proofs``, 1 min 39 s)
and all 14 wrong copies fail (4 min 4 s).
