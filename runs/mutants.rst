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
