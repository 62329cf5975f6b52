Accumulation schedule
---------------------

The accumulator works on a free-running frame of S = 36 core cycles, in which
one lane forms the 36 products of a snapshot, one a cycle. The frame counter
starts at the end of the post-reset clear and never stops. A snapshot starts only
in cycle 0 of a frame, and every access to the covariance banks and the table
sits in a fixed slot of the frame, so that the schedule is the same whatever the
gaps between snapshots.

The covariance words are held in five banks. Banks 0 to 3 are 1024x64 macros
with eight entries of each cell, and bank 4 is a 512x64 macro with four (see Bank
map). A 1024x64 bank is therefore busy in 24 of the 36 cycles of a frame and is
accessed in consecutive cycles, which the macro allows at 122.88 MHz only within
the clock bounds given under Bank map. The 512x64 bank keeps a free cycle after
every access.

The post-reset clear writes zero to every word of every bank and to all 256
table words. Cycle 0 of the first frame is the first cycle in which clear_busy
is low, 1,013 cycles after the core reset is released, while the banks' last
clear writes are still going (see Post-reset clear).

Snapshot pipeline
~~~~~~~~~~~~~~~~~

A snapshot taken by the input register waits there until the next frame starts.
In that frame (frame 0 of the snapshot) it is calibrated and its cell's table word
is read. In the following frame (frame 1) its 36 products are formed and sent to
the banks, and its table update is written. The input register is free again from
cycle 1 of frame 0, so one snapshot can be accepted in each frame. Because
snap_ready is registered, it rises in cycle 1 of frame 0, and a source that holds
snap_valid high sees its transfers exactly S cycles apart.

In cycle c of frame 1 the lane takes entry e = c. Entry e lives in the bank that
the bank map gives, at the word given by its rank in that bank. Each bank reads
its word in cycle r(e) = e (counted from the start of frame 1 in the bank's own
pipeline), captures the read data at the macro's pin edge in the next cycle, adds
the shifted product, and writes the sum back D = 4 cycles after the read. The
loader and the register port read a bank G = 2 cycles after a snapshot read (see
Free bank slots). A word is read again no sooner than 36 cycles later, so the
bank has no read-after-write hazard of its own.

The sequencer's frame counter runs ahead of the banks' frame. The command for
slot c reaches the lane at the end of cycle c, so it starts the product in
cycle c + 1. The row and column of slot c reach the lane one cycle earlier, at
the end of cycle c - 1, so that the lane can select and register its operands in
cycle c. They come one-hot (eight bits each), so the lane's select is a plain
AND-OR of the eight samples. The banks take slot c at the end of cycle c - 1,
decoded from the next cycle, and read in cycle c + 1, so the bank frame is the
sequencer's frame delayed by one cycle. The loader's and the register port's
reads go over a read bus that the banks take at the end of cycle c + 2, so they
access a bank in cycle c + 3.

Bank map
~~~~~~~~

=====  =======  ==================================  ====================
Bank   Macro    Entries in word order               Rule
=====  =======  ==================================  ====================
0      1024x64  3, 6, 12, 15, 21, 24, 30, 33        e mod 9 in {3, 6}
1      1024x64  1, 4, 10, 13, 19, 22, 28, 31        e mod 9 in {1, 4}
2      1024x64  2, 7, 14, 17, 20, 25, 32, 35        e mod 18 in {2, 7, 14, 17}
3      1024x64  5, 8, 11, 16, 23, 26, 29, 34        e mod 18 in {5, 8, 11, 16}
4      512x64   0, 9, 18, 27                        e mod 9 = 0
=====  =======  ==================================  ====================

The word of an entry is its rank in its bank's list, and the macro address is
{cell[6:0], word[2:0]} on a 1024x64 bank and {cell[6:0], word[1:0]} on the
512x64 bank. For example, entry 14 (row 1, column 7) is word 2 of bank 2, so
cell 5 keeps it at address 42.

The map meets three rules, which the accumulation model checks (``model/accumulate.py``):

- in each bank the reads r, the loader slots r + 2 and the writes r + 4 fall in
  different cycles modulo 36, so no two accesses share a cycle, also where the
  last entries spill into the next frame;
- no two reads of one bank are 1, 2 or 4 cycles apart modulo 36. At 2 and 4 the
  second read would fall on the first entry's loader slot or write, and at 1 it
  would overwrite the first entry's old sum and low write halves (see Bank
  pipeline). The reads of banks 0 and 1 are three and six cycles apart, and those
  of banks 2 and 3 at least three;
- bank 4 is read every nine cycles, so its accesses in r, r + 2 and r + 4 for
  r = 0, 9, 18 and 27 are never in adjacent cycles, and the last write of a frame
  (31) is five cycles before the first read of the next (36). The gap check in
  the 512x64 wrapper stays on it.

The 1024x64 banks run accesses back to back. Bank 0, for example, has the loader
slot of entry 3 in cycle 5, the read of entry 6 in cycle 6, the write of entry 3
in cycle 7 and the loader slot of entry 6 in cycle 8.

A 1024x64 macro's read data leaves A_DOUT 7.16 to 7.58 ns after A_CLK at the slow
corner, so its read is captured in the next cycle only with the macro's clock
lead of about 1.3 ns at slow (SRAM timing and the early clock branch). Its
Liberty has no arc for the time from one access to the next, and the back-to-back
accesses hold only while the data of one access is valid before the next clock
edge. With the 5% late derate and 0.25 ns of uncertainty, that leaves
(8.138 - 0.25) / 1.05 = 7.51 ns for the Liberty figure, which the worst entry of
its table (7.58 ns) exceeds. The clock slew at every 1024x64 macro's A_CLK is
therefore held to 0.35 ns and the load on each of its A_DOUT pins to 34 fF, which
keep the Liberty figure under 7.51 ns. The SRAM clock report gives both for
every 1024x64 macro.

Bank pipeline
~~~~~~~~~~~~~

Each bank splits the sum over two cycles in 16-bit halves, counted from its read
in cycle r:

====================================================================  ==============
Step                                                                  Cycle
====================================================================  ==============
command decoded, macro address registered                             end of r - 1
macro read                                                            r
read data captured in the read register                               end of r + 1
mode applied to the old sum, low halves added, low write data loaded  end of r + 2
high halves added, high write data loaded                             end of r + 3
macro write                                                           r + 4
====================================================================  ==============

In r + 2 the mode (alone, halve or add) is applied to the old sum, and the low 16
bits of each part are added to the low 16 bits of the product, which the lane's
register holds in that cycle, with the halving's carry. The result goes into the
low half of the write data register. In r + 3 the high halves take the mode's
high halves of the old sum, the product's bits 23 to 16 of each part,
sign-extended, and the carries out of the low halves. Only those 16 product bits
are kept for r + 3, in place of the whole 48-bit product. The sum is exactly the
32-bit wrapping sum of a single adder. The write data register drives the
macro's data pins.

The read register therefore holds the old sum from the end of r + 1 to the end of
r + 3, and the low write halves from the end of r + 2 to the write in r + 4. A
second read of the same bank in r + 1 would load the read register at the end of
r + 2 and the low halves at the end of r + 3, so entry e would be written with
parts of the next entry's sum. A read in r + 3 is harmless, because its data
reaches the read register at the end of r + 4, after the high halves. The
loader's read in r + 2 is captured at the end of r + 3, the same edge at which
the high halves are loaded, so they still take the old sum.

Pipeline
~~~~~~~~

The table gives the cycle of each step of one snapshot, counted from cycle 0 of
its frame 0 on the sequencer's frame counter. A step that ends a cycle is written
"end of". Entry e is served at c = e.

================================================  =============
Step                                              Cycle
================================================  =============
snapshot taken, raw samples copied, table slot 0  0
calibration operands of antenna k                 1 + k
calibrated sample y_k written                     end of 4 + k
table word taken from slot 0 or from the forward  2
pilot operands of antenna k                       9 + k
pilot update of coefficient k                     end of 12 + k
window decision (alone, halve, add) and new word  end of 35
calibrated samples moved to the lane              end of 35
table slot 1 (the new word is written)            37
lane operands of slot c selected and pre-added    36 + c
slot c on the slot bus                            37 + c
bank address registered                           36 + c
lane partial products                             37 + c
bank read                                         37 + c
lane sum, shift, round                            38 + c
read data captured                                end of 38 + c
product captured, low write halves loaded         end of 39 + c
high write halves loaded                          end of 40 + c
bank write                                        41 + c
last bank write (entry 35)                        76
================================================  =============

A single multiplier calibrates the antennas in turn. The calibrated samples are
all written by the end of cycle 11, long before the move at the end of frame 0.
The pilot's update of coefficient k lands at the end of cycle 12 + k, and the
next snapshot reads coefficient k in cycle 37 + k, after its update.

Lane
~~~~

The lane forms y_row * conj(y_col) with three real multipliers. With (a + jb) =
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

For every bank, cycle r(e) + 2 is neither a read nor a write of any snapshot
(taken modulo 36, since the last entries spill into the next frame), which is the
first rule of the bank map. These are the loader's slots: the loader reads entry
e of its cell in cycle r(e) + 2 of the frame that follows the handover. On the
sequencer's counter the loader's read of entry e is in cycle e + 3 of that frame.
The register port's covariance reads use the same slots in a frame in which the
loader is idle.

Post-reset clear
~~~~~~~~~~~~~~~~

The clear counts from 0 to 1,023 after the internal reset is released, and count
k reaches the macro pins in cycle k + 2. Every word is written once:

=======  ===================================  ===============  ==================
Banks    Clear write at count k               Cycles           First access after
=======  ===================================  ===============  ==================
0 to 3   word k, at every count               2 to 1,025       1,052 to 1,056
4        word k / 2, at the even counts only  2 to 1,024       1,051
table    word k, at counts 0 to 255           1 to 256         1,014
=======  ===================================  ===============  ==================

A 1024x64 bank takes its clear writes back to back, as it takes its accesses in
a frame, and the 512x64 bank keeps a free cycle after every one. clear_busy falls
at count 1,011, and the frame counter starts in cycle 1,012 (cycle 0 of the first
frame, F), while the last clear writes (up to cycle 1,025) are still to come.
snap_ready rises in F + 1.

No access to a bank, of any kind, can come before F + S + 3 = 1,051:

- a snapshot is accepted in F + 1 at the earliest, starts frame 0 in F + 36 and
  reads entry e in F + 73 + e, 1,085 or later;
- a load request is sampled in cycle 0 of a frame, so a request at F reads entry
  e in cycle e + 3 of the next frame, F + 39 + e;
- a covariance read is sampled in the last cycle of a frame and reads in the
  loader's slots of the next frame, F + 39 at the earliest.

Each bank's first access therefore comes 27 or more cycles after its last clear
write (bank 4: entry 0 at 1,051 against 1,024; banks 0 to 3: entries 3, 1, 2 and
5 at 1,054, 1,052, 1,053 and 1,056 against 1,025), so no snapshot read or write,
loader read or register port read reaches a word before its clear write. The
accumulation model checks this for every bank (``python3 model/accumulate.py``
prints the figures). The first table access of the frame (the slot 2 read in
F + 2) comes long after the table's clear. The block's port sees snap_ready rise
1,016 core cycles after the core reset is released, within the bound of 1,024
cycles that the interface page gives (Covariance accumulation).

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

The lane applies the shift and the rounding, so the product bus carries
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
high. The engine withdraws a request when CTRL.enable or CTRL.manifold_valid
falls, and the sequencer decides the load in cycle 4 only if load_req is still
high then. Otherwise it gives no grant and nothing changes, so no cell is granted
after the write that clears either bit. At B the sequencer reads X's table word in slot 2. That read comes after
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
  slots r(e) + 2 and sends them on the return bus, one word a cycle.

The old window's last snapshot started frame 0 at B - S and writes entry e in
cycle r(e) + 4 of frame B, which is before cycle r(e) + 2 of frame B + S. A
snapshot of the new window is in its frame 1 in frame B + S at the earliest. It
reads entry e in cycle r(e) and writes in cycle r(e) + 4, so the loader's read in
cycle r(e) + 2 comes after the old window's last write and before the new
window's first. The loader therefore sees exactly the old window.

The words of a taken load leave on the return bus in the cycles that follow the
grant. Entry e is on the bus in cycle 37 + e after the grant pulse, so the 36
words fill 36 consecutive cycles. The return bus is never stalled, and no other
word appears on it.

An empty window keeps its old accumulators in the banks until its first snapshot
writes over them. A covariance read of a cell with n = 0 therefore returns the
last window's values.

Register port reads
~~~~~~~~~~~~~~~~~~~

A covariance read is sampled in the last cycle of a frame. If the next frame has
no loader readout, entry e of the selected cell is read in that frame in the
loader's slot (cycle e + 3), and cov_read_done pulses in cycle e + 6 with the
word ({Q, I}). An entry above 35 reads no bank. It completes in cycle 0 of the
next frame, with cov_read_done in cycle 1, and reads 0. In that cycle the return
bus's data register can still be taking the last words of a readout for the
loader, so the word is forced to 0 by a flag taken with the capture (cov_zero)
rather than read from the bus. A table read is sampled in cycle 4, uses slot 3 when the loader does
not write there, and table_read_done pulses in cycle 8. Addresses 128 to 255 read
0. In both cases the request must stay high until its done pulse and drop in the
cycle after it, and a request in the cycle of a done pulse is not taken.

A covariance read passes through the return bus's data register, so return_data
can change while return_valid is low.

Macro pins
~~~~~~~~~~

Every enable, write enable, address and data input of the five banks and of the
table is driven straight from a register. The table's inputs are decoded in the
cycle before each slot. For the slot 0 read that decode takes the input register's
next state (full, cell and pilot flag as they will be after an accept in the
last cycle of the frame), because the snapshot is taken in cycle 0. Each macro's
read enable is set only for a read and its write enable only for a write, so its
read data holds the last word read until the next read.

One lane only
~~~~~~~~~~~~~

The block is built at NUM_LANES = 1, and elaboration rejects 2 and 3 for this
bank organization. A 1024x64 bank serves eight entries of every snapshot, each
with a read, a loader slot and a write, so it needs 24 slots a frame, which a
frame of 18 cycles (two lanes) or 12 cycles (three lanes) cannot hold.
