Accumulation schedule
---------------------

The accumulator works on a free-running frame of S = 36/NUM_LANES core cycles
(36, 18 or 12). The frame counter starts at the end of the post-reset clear and
never stops. A snapshot starts only in cycle 0 of a frame, and every access to
the covariance banks and the table sits in a fixed slot of the frame, so that
the schedule is the same whatever the gaps between snapshots.

The post-reset clear writes zero to all 512 words of every bank and to all 256
table words. Cycle 0 of the first frame is the first cycle in which clear_busy
is low, 1,013 cycles after the core reset is released, while the banks' last
clear writes are still going (see Post-reset clear).

The block is built at one lane for 153.6 MHz. At that clock a 512x64 bank macro
needs more than one cycle from an access to the next, so the one-lane schedule
leaves a free cycle after every bank access. The two- and three-lane schedules
are those of the 122.88 MHz part and are not valid at 153.6 MHz (see Two and
three lanes).

Snapshot pipeline
~~~~~~~~~~~~~~~~~

A snapshot taken by the input register waits there until the next frame starts.
In that frame (frame 0 of the snapshot) it is calibrated and its cell's table word
is read. In the following frame (frame 1) its 36 products are formed and sent to
the banks, and its table update is written. The input register is free again from
cycle 1 of frame 0, so one snapshot can be accepted in each frame. Because
snap_ready is registered, it rises in cycle 1 of frame 0, and a source that holds
snap_valid high sees its transfers exactly S cycles apart.

In cycle c of frame 1, lane l takes entry e = NUM_LANES * c + l. Entry e lives in
bank e mod 9 at word 4 * cell + e div 9, so every bank serves exactly four entries
of each snapshot. Each bank reads its word in cycle r(e) = floor(e / NUM_LANES)
(counted from the start of frame 1 in the bank's own pipeline), captures the read
data at the macro's pin edge in the next cycle, adds the shifted product, and
writes the sum back D cycles after the read. The loader and the register port
read a bank G cycles after a snapshot read (see Free bank slots).

===========  =====  ====  ====  ==========================================
NUM_LANES    S      D     G     read cycles of bank 0 in a frame
===========  =====  ====  ====  ==========================================
1            36     4     2     0, 9, 18, 27
2            18     3     1     0, 4, 9, 13
3            12     2     1     0, 3, 6, 9
===========  =====  ====  ====  ==========================================

At one lane a bank is read every nine cycles, so the accesses of one bank in a
frame fall in r, r + 2 and r + 4 for r = b, b + 9, b + 18 and b + 27. Two of them
are never in adjacent cycles, and the last write of a frame (b + 31) is five
cycles before the first read of the next (b + 36). A word is read again no sooner
than S cycles later, so the bank itself has no read-after-write hazard.

At one lane the bank uses D = 4 to split the sum over two cycles. In T + 3 the
mode (alone, halve or add) is applied to the old sum, and the low 16 bits of
each part are added to the low 16 bits of the product, which the lane's register
holds in that cycle, with the halving's carry. The result, with the mode's high
halves beside it, goes into the write data register, which drives the macro's
data pins. In T + 4 the high halves take the product's bits 23 to 16 of each
part, sign-extended, and the carries out of the low halves. Only those 16
product bits are kept for T + 4, in place of the whole 48-bit product, which
saves 32 flops in each bank. The sum is exactly the 32-bit wrapping sum of the
single adder that two and three lanes use.

The sequencer's frame counter runs ahead of the banks' frame. The command for
slot c reaches the lanes at the end of cycle c, so they start the product in
cycle c + 1. The row and column of slot c reach the lanes one cycle earlier, at
the end of cycle c - 1, so that each lane can select and register its operands in
cycle c. They come one-hot (eight bits each), so each lane's select is a plain
AND-OR of the eight samples. At one lane the banks take slot c at the end of cycle c - 1, decoded
from the next cycle, and read in cycle c + 1, so the bank frame is the
sequencer's frame delayed by one cycle. At two and three lanes they take it with
the lanes and read in cycle c + 2. The loader's and the register port's reads
go over a read bus that the banks take at the end of cycle c + 2, so they access
a bank in cycle c + 3 at every lane count.

Pipeline
~~~~~~~~

The table gives the cycle of each step of one snapshot, counted from cycle 0 of
its frame 0 on the sequencer's frame counter. A step that ends a cycle is written
"end of". Entry e is served at c = e div NUM_LANES.

================================================  =============  =============  =============
Step                                              1 lane         2 lanes        3 lanes
================================================  =============  =============  =============
snapshot taken, raw samples copied, table slot 0  0              0              0
calibration operands of antenna k (pair p)        1 + k          1 + k          1 + p
calibrated sample y_k (pair p) written            end of 4 + k   end of 4 + k   end of 4 + p
table word taken from slot 0 or from the forward  2              2              2
pilot operands of antenna k (pair p)              9 + k          9 + k          5 + p
pilot update of coefficient k (pair p)            end of 12 + k  end of 12 + k  end of 8 + p
window decision (alone, halve, add) and new word  end of 35      end of 17      end of 11
calibrated samples moved to the lanes             end of 35      end of 17      end of 11
table slot 1 (the new word is written)            37             19             13
lane operands of slot c selected and pre-added    36 + c         18 + c         12 + c
slot c on the slot bus                            37 + c         19 + c         13 + c
bank address registered                           36 + c         19 + c         13 + c
lane partial products                             37 + c         19 + c         13 + c
bank read                                         37 + c         20 + c         14 + c
lane sum, shift, round                            38 + c         20 + c         14 + c
read data captured                                end of 38 + c  end of 21 + c  end of 15 + c
product captured                                  end of 39 + c  end of 21 + c  end of 15 + c
mode applied to the old sum                       39 + c         -              -
sum formed                                        40 + c         22 + c         16 + c
bank write                                        41 + c         23 + c         16 + c
last bank write (entry 35)                        76             40             27
================================================  =============  =============  =============

At three lanes two multipliers calibrate the antennas in pairs (p = k div 2), and
at one and two lanes a single one takes them in turn. The calibrated samples are
all written by the end of cycle 11, so they are ready for the move at the end of
frame 0 even in the shortest frame. With one multiplier the pilot's update of
coefficient k lands at the end of cycle 12 + k, which at two lanes reaches cycle
1 of the next frame. The next snapshot reads coefficient k in cycle S + 1 + k,
after its update. With two multipliers the update of pair p lands at the end of
cycle 8 + p and is read in cycle S + 1 + p.

Lanes
~~~~~

A lane forms y_row * conj(y_col) with three real multipliers. With (a + jb) =
y_row and (u + jv) = conj(y_col)::

    k1 = u (a + b)      k2 = a (v - u)      k3 = b (u + v)
    real = k1 - k3      imaginary = k1 + k2

The calibrated samples never reach -2048, so the three pre-added sums lie within
+-4094 (13 bits) and every k fits 24 bits (2047 * 4094 < 2^23). The real and
imaginary parts are below 2^23 as well, so the 24-bit sums are exact. The lane
selects its two samples and forms the sums in the cycle before the slot bus
carries the slot, registers them, multiplies in the next cycle and then adds,
shifts and rounds by the window exponent (see Halving). Its output therefore
keeps the timing that the banks expect.

Free bank slots
~~~~~~~~~~~~~~~

For every lane count and every bank, cycle r(e) + G is neither a read nor a
write of any snapshot (taken modulo S, since the last entries spill into the next
frame). At one lane it is also the only cycle between r(e) and r(e) + D that has
a free cycle on both sides. These are the loader's slots: the loader reads entry
e of its cell in cycle r(e) + G of the frame that follows the handover. On the
sequencer's counter the loader's read of entry e is in cycle e div NUM_LANES + 3
of that frame. The register port's covariance reads use the same slots in a
frame in which the loader is idle.

Post-reset clear
~~~~~~~~~~~~~~~~

The clear writes word w of every bank in cycle 2 + 2w after the internal reset
is released, so each bank has a free cycle after every clear write, and the last
one (w = 511) is in cycle 1,024. The table has no such limit and is cleared one
word a cycle in cycles 1 to 256. clear_busy falls and the frame counter starts in
cycle 1,012 (cycle 0 of the first frame, F), while the last seven clear writes
(cycles 1,012 to 1,024) are still to come. snap_ready rises in F + 1.

No bank access of another kind can come before F + S + 3:

- a snapshot is accepted in F + 1 at the earliest, starts frame 0 in F + S and
  reads a bank in F + 2S + 1 (one lane) or F + 2S + 2;
- a load request is sampled in cycle 0 of a frame, so a request at F reads entry
  0 in cycle 3 of the next frame, F + S + 3;
- a covariance read is sampled in the last cycle of a frame and reads in the
  loader's slots of the next frame, F + S + 3 at the earliest.

F + S + 3 is cycle 1,027 at three lanes and later at one and two, so every bank
access after the clear comes at least two cycles after the last clear write. The
first table access of the frame (the slot 2 read in F + 2) comes long after the
table's clear. The block's port sees snap_ready rise 1,016 core cycles after the
core reset is released, within the limit of 1,024.

Table slots
~~~~~~~~~~~

The 256x32 table holds one word per cell: the count n in [23:0] and the exponent
s in [28:24]. It has four fixed slots in each frame:

====  =====  ====================================================================
Slot  Cycle  Access
====  =====  ====================================================================
0     0      read for the snapshot in its frame 0
1     1      write for the snapshot in its frame 1
2     2      read for the loader (count check and handover)
3     5      write for the loader (the handed-over cell's new empty window), or a
             register port read when the loader has nothing to write
====  =====  ====================================================================

Slot 3 sits in cycle 5 because the loader's count check needs the read data of
slot 2, which is captured at the end of cycle 3 and compared in cycle 4.

The snapshot that reads in slot 0 may be of the same cell as the one that writes
in slot 1 of the same frame, which has not landed yet. Its count and exponent are
then taken from the one forward out of the pending write, in cycle 2.

Halving
~~~~~~~

The slot 0 read (or the forward) gives n and s, and the sequencer picks one of
four modes for the snapshot. Products and halved sums are rounded to nearest with
ties up, round(v, k) = (v + 2^(k-1)) >>> k, because a plain shift would add about
-0.5 LSB (in units of 2^s) to every component on every snapshot. On a noise-only
cell that bias is far larger than the noise covariance itself.

=========  ====================  ==================================  ======  ==========
Mode       Condition             Bank writes                         s       n
=========  ====================  ==================================  ======  ==========
alone      n = 0                 p                                   0       1
saturated  n = 2^24 - 1          round(acc, 1) + round(p, s)         s       2^23
halve      n >= 256 << s         round(acc, 1) + round(p, s + 1)     s + 1   n + 1
add        otherwise             acc + round(p, s)                   s       n + 1
=========  ====================  ==================================  ======  ==========

The conditions are tried in the order of the table. A saturated window halves
its sums and its count together, so its mean acc * 2^s / n stays as it was and
the next 2^23 - 1 snapshots are averaged in at full weight. Without this, a
window that is not loaded for a long time would halve on every snapshot and lose
its contents within a few dozen snapshots.

The lanes apply the shift and the rounding, so the product bus carries
round(p, s), round(p, s + 1) or p as the mode asks. A lane shifts 2p right by the
exponent, adds one and drops the last bit, which gives round(p, s) for every s,
including s = 0. The bank only chooses between acc, round(acc, 1) and zero. We
form round(acc, 1) as (acc >>> 1) + acc[0] and feed acc[0] into the adder's carry
input, so the halving costs no extra adder.

Only the halve mode raises s, and it needs n >= 256 << s with n below 2^24, so s
stays at 16 or below (the sequencer compares only for s below 16). At s = 16 the
count threshold is out of reach, so a window reaches n = 2^24 - 1 only at s = 16.

The accumulators wrap at 32 bits, and the mode sequence keeps them from reaching
that limit. Every product component is at most P = 2 * 2047^2 = 8,380,418 in
magnitude. The update is monotone in both acc and p, and the mode sequence
depends only on n and s, so a window fed with p = P on every entry gives the
largest sum that any window can reach (and p = -P the smallest). Stepping that
window through 2^24 + 2^23 snapshots gives a largest sum of 2,147,352,513, at
n = 2^24 - 1 and s = 16, which is 131,134 below 2^31 - 1. The saturated mode
brings it back to about 2^30, and the cycle repeats. A simple bound of n times the largest rounded product is not enough, because
round(P, 14) = 512 and 2^22 * 512 = 2^31. Only the snapshots added at s = 14
carry that round-up, and the older ones keep their exact weight, so the real sum
stays below.

Handover between windows
~~~~~~~~~~~~~~~~~~~~~~~~

A load request names a cell X. The sequencer samples load_req in cycle 0 of each
frame, so the request is served from the first frame boundary B at which it is
high. At B the sequencer reads X's table word in slot 2. That read comes after
the slot 1 write, so it includes every snapshot whose frame 0 started before B.
These make up the old window. In cycle 4 n is compared with MIN_COUNT, and in
cycle 5 load_grant pulses with load_taken, load_count and load_exp. A refused
grant carries the window's n and s as they were read. If n < MIN_COUNT the load is
refused and nothing changes. Otherwise:

- the engine gets n and s, and X's table word is written to zero in slot 3;
- a snapshot of X whose frame 0 starts at B has read the old word in slot 0. The
  sequencer overrides it to n = 0 and s = 0 in cycle 4, so the snapshot starts the new
  window and writes its products alone. A snapshot of X whose frame 0 starts later
  sees n = 0 in the table or through the forward;
- in the frame after B (frame B + S) the loader reads X's 36 words in the free
  slots r(e) + G and sends them on the return bus, NUM_LANES words a cycle.

The old window's last snapshot started frame 0 at B - S and writes entry e in
cycle r(e) + D of frame B, which is before cycle r(e) + G of frame B + S because D
is less than S + G. A snapshot of the new window is in its frame 1 in frame B + S
at the earliest. It reads entry e in cycle r(e) and writes in cycle r(e) + D, so
the loader's read in cycle r(e) + G (G < D) comes after the old window's last
write and before the new window's first. The loader therefore sees exactly the
old window.

The words of a taken load leave on the return bus in the cycles that follow the
grant. Entry e is on lane e mod NUM_LANES in cycle S + 1 + e div NUM_LANES after
the grant pulse, so the 36 words fill S consecutive cycles, NUM_LANES in each.
The return bus is never stalled, and no other word appears on it.

An empty window keeps its old accumulators in the banks until its first snapshot
writes over them. A covariance read of a cell with n = 0 therefore returns the
last window's values.

Register port reads
~~~~~~~~~~~~~~~~~~~

A covariance read is sampled in the last cycle of a frame. If the next frame has
no loader readout, entry e of the selected cell is read in that frame in the
loader's slot (cycle e div NUM_LANES + 3), and cov_read_done pulses in cycle
e div NUM_LANES + 6 with the word ({Q, I}). An entry above 35 completes at once
and reads 0. A table read is sampled in cycle 4, uses slot 3 when the loader does
not write there, and table_read_done pulses in cycle 8. Addresses 128 to 255 read
0. In both cases the request must stay high until its done pulse and drop in the
cycle after it, and a request in the cycle of a done pulse is not taken.

A covariance read passes through the data register of the lane that carries the
entry on the return bus, so return_data can change while return_valid is low.

Macro pins
~~~~~~~~~~

Every enable, write enable, address and data input of the nine banks and of the
table is driven straight from a register. The table's inputs are decoded in the
cycle before each slot. For the slot 0 read that decode takes the input register's
next state (full, cell and pilot flag as they will be after an accept in the
last cycle of the frame), because the snapshot is taken in cycle 0. Each macro's
read enable is tied high and its write enable counts only while the macro is
enabled, so a write also returns the written word on the read data. No slot uses
the read data after a write.

Two and three lanes
~~~~~~~~~~~~~~~~~~~

At two and three lanes the banks keep the 122.88 MHz schedule of the table above
(D = 3 and 2, G = 1), which accesses a bank in adjacent cycles and is therefore
not valid at 153.6 MHz. A bank is read every four or five cycles at two lanes and
every three at three lanes, so the pattern r, r + 2, r + 4 does not fit. The
bank wrapper's check that a macro is never accessed in two consecutive cycles is
built in only at one lane, so the two- and three-lane builds run without it.
