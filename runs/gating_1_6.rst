Gating proofs and load rates on the derivative
==============================================

The derivative's RTL (645ec6c) stores the covariances in four 1024x64 banks of
8 words a cell and one 512x64 bank of 4, at 122.88 MHz and one lane. Each bank
has six clock gates: the command gate (stage words and modes), the read gate
(read_held), the product gate (product_held), the low and high gates (the two
halves of the write data and the low carries) and the address gate
(sram_addr). The sequencer clears the 1024x64 banks in every cycle and bank 4
in every second one, with a 10-bit clear address. We carried release 1.5's
gating proofs and the load-rate probe to this RTL.

Reference and miter
-------------------

The accumulator's reference is made again from release 1.2's RTL with
CTRL.cal_hold (tests/proofs/gating/aoa_accumulator.reference.patch, commit
4fb6581). It takes the derivative's banks, entry map, one-lane schedule and
split write data, and its banks hold no clock gate at all. Release 1.5's
reference kept the product, low and high gates, so those three were not proved
then. In
the new reference the stage words, the read and product registers, the carries
and the address register load in every cycle, and the two write data halves
load only in their own stage (stage 3 and stage 4) through an enable, because
the clear writes their reset value and the low half is written two cycles
after it is formed. The banks thus differ from the reference in their gates
alone. The sequencer's reference is release 1.5's, carried to the new clear
and map, and keeps release 1.2's return gate.

The miter pairs 128 registers (1,601 bits). The product registers join the
carries and the command words as registers checked through the macro pins
(156 bits), the address registers and two mode bits a bank stay don't-cares of
the gate list (95 bits with the read-back's), and the read registers and both
write data halves are compared in every step. The clear's invariant now states
that the count wraps to 0 as the clear stops and that the address follows a
cycle later. The miter and the proofs' macro models gained the 1024x64 macro,
and a pdr witness is turned into a trace by z3.

Proofs
------

``make gating-proofs`` on f68ed46 (build/gp16final, one core, 147 s in all):

=================  ======  =========  =====  ====================  ==========================================
Miter              Result  Engine     Time   Register pairs        Left unpaired
=================  ======  =========  =====  ====================  ==========================================
aoa_reg_core       PASS    induction  2 s    28 (410 bits)         none
aoa_rpt_out        PASS    induction  1 s    5 (131 bits)          none
aoa_accumulator    PASS    pdr        115 s  128 (1,601 bits)      95 don't-care bits, 156 bits behind
                                                                   compared outputs, return_entry (6 bits)
aoa_jacobi_return  PASS    induction  8 s    140 (3,221 bits)      none
aoa_jacobi         PASS    induction  6 s    138 (3,167 bits)      54 don't-care bits of the store
aoa_music_peaks    PASS    pdr        2 s    26 (353 bits)         none
aoa_music_power    PASS    pdr        1 s    20 (234 bits)         none
aoa_music          PASS    pdr        12 s   121 (2,231 bits)      none
=================  ======  =========  =====  ====================  ==========================================

The 19 invariants of the accumulator's reference were proved first by
induction (smtbmc with z3, depth 8), within the 115 s. An earlier run of the
same proofs gave the same verdicts, the accumulator in 98 s.

Wrong copies
------------

Every bank gate now has a wrong copy. ``make gating-proof-fault-MODULE`` ran
each module's copies in turn on one core (build/gp16f), and every one of the
24 failed on the register or pin its patch names. The accumulator's ten took
87 minutes (5,239 s), the other modules' 14 took 48 s.

==============================  ================================  ========  ======================================
Wrong copy                      Change                            Time      Counterexample
==============================  ================================  ========  ======================================
address_no_clear                address gate without clear_due    19 s      bank 0 A_ADDR
address_no_write                address gate without write_due    1,120 s   bank 0 A_ADDR at step 1096
calib_hold_tied_low             cal_hold tied to 0                6 s       input_u_calib.cal_hold
command_no_hit                  command gate without acc_hit      1,153 s   bank 4 A_ADDR at step 1093
frame_end_no_reset              frame-end gate without reset      5 s       u_sched.cov_now
high_at_stage3                  high gate on stage3_valid         1,092 s   bank 4 write_high at step 1091
low_no_reset                    low gate without reset            6 s       bank 0 write_low
post_clear_no_busy              clear gate without clear_active   9 s       u_sched.clear_count at step 4
product_at_stage2               product gate on stage2_valid      1,014 s   bank 4 write_high at step 1092
read_held_no_capture            read gate without read_capture    815 s     bank 0 read_held at step 1095
14 of the other modules         as in release 1.5                 48 s      each on its named register
==============================  ================================  ========  ======================================

A run of these two alone, each on its own core (build/gp16x), found them in
1,076 s (bank 4 write_high at step 1092) and 1,123 s (bank 3 read_held at
step 1061), so the times move by a few minutes with the machine's load.

The address gate without write_due ran 30 minutes undecided in release 1.5 and
was dropped. Here plain pdr finds it in 19 minutes, within the accumulator's
90-minute limit, so no other formulation was needed. The case that the write
term covers is in every frame: bank 0 takes entries 3 and 6 three cycles
apart, so the write of entry 3 comes one cycle after entry 6's command, and
with the gate closed it would go to entry 6's word. We also tried a bounded
search (abc bmc3) from step 1050 to 1064, and dropped it when its second frame
had run for more than ten minutes.

Every wrong copy that needs an accumulation fails between steps 1061 and 1096,
because the clear takes 1,012 cycles and a snapshot needs a frame before its
entries reach the banks. So pdr needs 14 to 19 minutes for each of the
five, and ``make gating-proofs-fault`` takes about an hour and a half on one
core.

Load rates
----------

``make load-rates`` now runs on the RTL alone: the bench reads the four-state
bench's file list with the kit's macro models, and the gate list is matched
against a ledger of every register's clock, which tests/power/gate_ledger.py
takes from the RTL (519 registers, 8,662 flops, 8,312 of them behind 150
gates). Outside the accumulator that ledger agrees with the power ledger of
release 1.5's recorded base register by register, except for four registers
whose constant bits synthesis removed. Once the derivative's base had its
recorded sign-off run (affc0f7), the probe ran again with that run's power
ledger (``make load-rates LOAD_RATES_LEDGER=build/aoa/checks/power_ledger/groups.tsv``,
1 min 11 s), which adds each group's window power; runs/power/gates_1_6.rst
is that table. The five banks' command registers draw 0.34 mW with their gates
open 71% of cycles, their read registers 0.67 mW at 20%, and their address
registers 0.17 mW at 40%.

The gate list names each gate's instance, and the probe compares the listed
enable with the gate's enable pin in every cycle. Over the workload run every
listed enable equals its pin, no register changed while its gate was closed,
and no don't-care register was read stale. The run's sustained window holds
28,877 core_clk cycles (377,082 to 613,632 ns). The whole table, "Clock
gates: load rates in the sustained window", is kept with the power tables in
runs/power. The bank gates, by bank:

=================  ============  ==================  ===============
Gate               Flops a bank  Enable, banks 0-3   Enable, bank 4
=================  ============  ==================  ===============
command            16 (12)       0.7778              0.4444
read               64            0.2241              0.1132
product            16            0.2222              0.1111
low                34            0.2222              0.1111
high               32            0.2222              0.1111
address            10 (9)        0.4450              0.2225
=================  ============  ==================  ===============

A bank of 8 words a cell is accumulated in 8 of the 36 cycles of a frame, and
its command gate is open in the cycle of each command and the three after it,
so it is open 78% of the time, against 44% at nine banks in release 1.5. Its
saving will be small.

The other gates:

=================  =====  ===========  =================  =====  ===========
Gate               Flops  Enable rate  Gate               Flops  Enable rate
=================  =====  ===========  =================  =====  ===========
sched_frame_head   126    0.1667       reg_settings       199    0.0000
sched_frame_end    32     0.0278       reg_manifold_word  74     0.0000
sched_word         29     0.0555       reg_rdata          32     0.0019
sched_load         41     0.0029       reg_counters       96     0.0279
sched_host         38     0.0000       rpt_words          128    0.0001
sched_clear        23     0.0000       jacobi_sequence    51     0.0420
sched_return       47     0.0027       jacobi_sort        27     0.0005
sched_capture      70     0.0025       store_address      6      0.3726
music_search       140    0.1590       store_data         48     0.1881
music_peaks        32     0.1428       power_control      16     0.0136
=================  =====  ===========  =================  =====  ===========

``make load-rates-fault`` refuses three wrong inputs, each named in its
verdict: the run's log without the sustained window, a ledger with bank 2's
sram_addr on the free clock, and a list whose bank address gate lacks
write_due (the enable differs from the pin in 6,816 cycles of the run in each
of banks 0 to 3). Release 1.5's sign-off ledger is refused as well, on the lane's
stage_valid under its old path.

What was not run, and weaknesses
--------------------------------

* ``make gating-proofs-fault`` was run module by module with the same
  targets, not as the one target.
* The flops of the load-rate table are RTL bits, a few more than synthesis
  keeps.
* The gate list holds the 26 gate kinds of the plan and of the accumulator.
  The other gates of the RTL (the calibration's, the lane's, most of the
  Jacobi engine's and the search's) are not listed, so their rates were not
  measured.
* The sequencer's word, loader, host, read-back and frame-head gates have no
  wrong copy.
* gate_compare.py still compares the gates against release 1.3's plan of nine
  banks, and gate_spread.py needs a layout. Neither was run.
* The proofs start from reset and do not cover a core reset in mid-run, for
  which the locked bench's reset runs stand in.

On the repaired RTL
-------------------

Commit 0d52788 repairs three interface rules in the sequencer, the Jacobi engine
and the calibration. The references are the same function without gates, so the
accumulator's reference now grants a load only while load_req still stands in
frame cycle 4 and forces the data of a COV_I read above entry 35 to 0 through
cov_zero, a flop on the free clock taken with the capture. The Jacobi engine's
reference drops load_req with enable and goes back to IDLE without a grant. The
consumer proof and the accumulator's invariants needed no change. The
calibration is cut out of the accumulator's miter and no other miter reads it,
so its new flags are not covered and got no wrong copy.

Each proof ran as its own target on one core (build/gating_proofs):

=================  ======  =========  =====  ====================
Miter              Result  Engine     Time   Register pairs
=================  ======  =========  =====  ====================
aoa_reg_core       PASS    induction  2 s    28 (410 bits)
aoa_rpt_out        PASS    induction  1 s    5 (131 bits)
aoa_accumulator    PASS    pdr        133 s  129 (1,602 bits)
aoa_jacobi_return  PASS    induction  12 s   140 (3,221 bits)
aoa_jacobi         PASS    induction  7 s    138 (3,167 bits)
aoa_music_peaks    PASS    pdr        3 s    26 (353 bits)
aoa_music_power    PASS    pdr        2 s    20 (234 bits)
aoa_music          PASS    pdr        21 s   121 (2,231 bits)
=================  ======  =========  =====  ====================

The accumulator's one new pair is cov_zero. Its 19 invariants were proved first
by induction, within the 133 s.

The new wrong copy zero_no_capture loads cov_zero in every cycle of the host
gate instead of with the capture, so the flag falls in the cycle after a skipped
read while the design keeps it. ``make gating-proof-fault-MODULE`` ran each
module's copies in turn on one core. The accumulator's target ran its first ten
copies and was stopped in the last, zero_no_capture. That copy and
read_held_no_capture had also run on their own, each on one core, through
gating_prove.sh with the settings of gating.mk (build/gating_zero), and failed
there on the registers that their patches name:

==============================  ========  ======================================
Wrong copy                      Time      Counterexample
==============================  ========  ======================================
address_no_clear                33 s      bank 0 A_ADDR
address_no_write                1,085 s   bank 0 A_ADDR
calib_hold_tied_low             7 s       input_u_calib.cal_hold
command_no_hit                  731 s     bank 4 A_ADDR at step 1093
frame_end_no_reset              8 s       u_sched.cov_now
high_at_stage3                  1,609 s   bank 1 write_high at step 1092
low_no_reset                    10 s      bank 0 write_low
post_clear_no_busy              14 s      u_sched.clear_count at step 4
product_at_stage2               2,236 s   bank 1 write_high at step 1093
read_held_no_capture            2,836 s   bank 0 read_held at step 1059
                                2,659 s   bank 1 read_held at step 1057, alone
zero_no_capture                 3,074 s   u_sched.cov_zero at step 1053, alone
14 of the other modules         69 s      each on its named register
==============================  ========  ======================================

All 25 wrong copies fail. The accumulator's deep copies took up to twice their
times in the run above, with other runs on the machine. The new one fails at
step 1053, in the first frames after the clear, where a COV_I read above entry
35 can first be skipped.

Not run or not covered on 0d52788:

* ``make gating-proofs`` and ``make gating-proofs-fault`` did not run as whole
  targets. Every module ran as its own target, and the accumulator's wrong copy
  zero_no_capture failed outside make only, as described above.
* The calibration's host_written flags are not covered by any gating proof.
* The load-rate probe was not run. cov_zero has since been added to the host
  gate's registers in the gate list (tests/power/gates.list); the calibration's
  flags are not in it.
