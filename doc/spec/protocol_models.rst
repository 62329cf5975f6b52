Protocol models
---------------

The accumulation protocol is model-checked in Murphi before its RTL is relied
on. Two models in model/murphi/ cover it. The message model follows snapshots,
load requests and handovers between the link, the sequencer, the banks, the
loader and the Jacobi engine one frame at a time, with real (scaled) sums. The
pipeline model steps the frame cycle by cycle at one lane, with the bank map of
the accumulation section and each bank's data registers, and checks every bank
and table access against the schedule. The block is built at one lane only, so
the model has no two- or three-lane variants.

``make model`` first runs the schedule checks of the accumulation model
(``python3 model/accumulate.py``: the bank map's rules and the post-reset clear)
and their deliberate faults (``tests/faults/bank_map.py``), and then builds and
runs both Murphi models with Rumur (Debian package rumur) on three threads. Rumur's
C output is compiled with ``gcc -O2 -mcx16``. It is not part of CI.

Sizes
~~~~~

Both models use two cells, which is the smallest size at which a load of one
cell meets snapshots of the same cell and of another. Everything else is scaled
down with its structure kept, except that the pipeline model keeps the design's
frame, bank map and bank pipeline.

======================  ======================  ==============================
Quantity                Design                  Models
======================  ======================  ==============================
cells                   128                     2
banks                   5                       5 (pipeline), 1 (messages)
words of a cell a bank  8 and 4                 8 and 4 (pipeline), 2 (messages)
entries a snapshot      36                      36 (pipeline), 2 (messages)
frame S                 36                      36 (pipeline)
D                       4                       4
loader after the read   2                       2
count n                 24 bits                 3 bits (halved at 7)
exponent s              0 to 16, 5 bits         0 to 2, range 0 to 4
halving threshold       256 << s                2 << s
product                 below 2^23              -3 to 3
accumulator             32 bits                 4 bits (-8 to 7)
MIN_COUNT               1 to 2^23               2
======================  ======================  ==============================

The pipeline model keeps the design's frame, map and bank pipeline, so every
bank is accessed in the design's cycles, and the last entries spill their writes
and the loader's reads into the next frame as they do in the design. The value
scaling keeps the ratios of the design: the accumulator is one bit wider than
the product plus the threshold's shift, exactly as 32 = 23 + 8 + 1. The range
of the model's accumulator type is therefore the overflow check.

Message model
~~~~~~~~~~~~~

In each frame the link may offer one snapshot of either cell with any product,
and an idle engine may send one load request. At the boundary the stages move
on (input register, frame 0, frame 1, and the spilled writes of frame 2), and
the frame's work then runs in slot order: the slot 0 read with the forward, the
slot 1 write, the slot 2 handover read with its answer and the override, the
slot 3 clear, then the banks. Word 1 of a cell stands for the entries whose
writes spill into the next frame. A reference window per cell is updated when
each snapshot starts, in start order, with the rounding and halving rules of the
interface. The reference also carries the window's weight, the number of
snapshots it holds at its current exponent (a halving that keeps s halves it).
The count must follow this weight, or acc * 2^s / n is no longer the window's
mean.

The engine is a state machine (idle, waiting, receiving). A handover, a refusal
or a set of words that its state does not expect is an error, as is a write of
the new window into a word that the loader has not read yet. The model checks:

- ownership: every write carries the window parity of its snapshot, the loader
  reads only words of the handed-over window, and the new window writes a word
  only after the loader has read it;
- data: the handed count and exponent equal the reference window, a refusal
  happens exactly when the reference count is below MIN_COUNT, and every loaded
  word equals the reference sum with the halvings applied;
- order: each word records which snapshot of its cell wrote it last, and an
  adding snapshot must follow its predecessor in start order;
- mean: the weight is at least the count less one snapshot (else the window has
  been erased) and at most the count plus two snapshots;
- deadlock: a request is answered at the next boundary, its words follow in the
  frame after, and from every state the engine can return to idle and the input
  register can become free (Rumur liveness). The sequencer has no way to hold
  the link, so the link is free at every boundary by construction.

Pipeline model
~~~~~~~~~~~~~~

At each boundary a snapshot of either cell or none starts frame 0, and a load
request for either cell or none reaches the sequencer, so handovers can come in
consecutive frames. The table slots sit in cycles 0 to 3 of the frame. Each bank
word holds the history of its window instead of a sum: the number of snapshots
added, the exponent and the window parity. The bank map is a constant table in
the model, the accumulation section's.

Each bank also holds the registers of its pipeline (Bank pipeline): the macro's
read data, which holds from one read to the next, the read register, the
product's top bits and the two write halves. Each of them carries the cell and
entry of the sum in it and that sum's history. Entry e is read in cycle e, its
read data is captured at the end of e + 1, the low half is formed at the end of
e + 2 and the high half at the end of e + 3, both from the read register, and
the write in e + 4 takes both halves. A half formed from a read register that
holds another entry, or another history than the one its snapshot read, is
marked as mixed. The loader's word is read in e + 2, captured at the end of
e + 3 and taken from the read register at the end of e + 4.

The model checks, in every cycle:

- no bank has more than one access (snapshot read, snapshot write or loader
  read), and the return bus carries at most one word;
- bank 4, the 512x64 bank, is never accessed in two consecutive cycles;
- a snapshot's read finds the word at exactly the count and exponent that its
  slot 0 read (or the forward, or the override) gave, and the word is unchanged
  when its write lands;
- each write carries its own entry's sum in both halves, formed from the word
  that its snapshot read, so no read register or write half was loaded again
  before it was used;
- the slot 0 result equals the reference window at the snapshot's start;
- every word that the loader takes from the read register is the entry it read,
  with the old window's parity, count and exponent, so the counts handed to the
  engine agree with the covariance.

Results
~~~~~~~

Run times are for three threads (``make model``).

================================  ==========  ========  ===========================
Variant                           States      Time      Result
================================  ==========  ========  ===========================
messages                          14,373,783  132 s     no error
pipeline                          9,064,566   55 s      no error
================================  ==========  ========  ===========================

Every check is also run on a broken variant, which must stop on one of the
messages that its fault can raise. With several threads the first error found
can change from run to run, so the table gives the usual one. The Makefile fails
if a broken variant passes or stops on anything else.

=======================================  ===============================================
Broken variant                           Stops on
=======================================  ===============================================
messages, no forward                     snapshot used a stale count or exponent
messages, no override                    snapshot used a stale count or exponent
messages, handover read before slot 1    refused a window that holds enough snapshots
messages, count stays saturated          window erased, its weight fell below
                                         its count (finding 2)
pipeline, map with entries 12 and 14     write data is not the sum of its own entry
traded
pipeline, loader at r(e) + 1             512x64 bank accessed in consecutive cycles
pipeline, no forward                     slot 0 read misses the latest count or exponent
pipeline, override keeps s               slot 0 read misses the latest count (finding 1)
=======================================  ===============================================

The broken map keeps every bank's reads, loader slots and writes in distinct
cycles and leaves bank 4 alone, but bank 0 reads entries 14 and 15 in adjacent
cycles. The shortest trace is the first snapshot after the clear: entry 15's low
half is loaded over entry 14's, and the write of entry 14 in cycle 18 carries it.
With the write check taken out, the broken map passes (9,064,566 states, the same
as the specified map), which is what a model of the slots alone would have said.
The schedule checks of the accumulation model reject the same map, a map whose
read falls on another entry's loader slot (entries 3 and 4 traded), a bank 4 off
its nine-cycle pattern (entries 3 and 9 traded) and a first frame that starts
after a clear of the table alone.

Findings
~~~~~~~~

Finding 1: the override must clear the exponent too. The handover text says that
the snapshot of X whose frame 0 starts at B is overridden to n = 0. Read
literally, it keeps the exponent that it read. It then writes its products
alone, which is a weight of 2^0, but its table write gives n = 1 with the old s.
The shortest trace, found while the model still ran at two lanes, is three
back-to-back snapshots of cell 0, the third of which halves (s = 1), then a load
of cell 0 at the boundary where a fourth snapshot of cell 0 starts. The table
then holds n = 1 and s = 1, the next snapshot adds p >>> 1 to an unshifted
product, and the next load hands over s = 1 with words of mixed weight. At full
size the same happens after 257 snapshots of one cell (the 257th halves at n =
256). The model is run with the override setting both n and s to 0, which
matches the interface's rule that the first snapshot of an empty window uses s =
0. The handover text should say "n = 0 and s = 0".

Finding 2: a saturated count erased the window. Under the first rule the count
stopped at its top, and every later snapshot halved the window and raised s
until s reached its top, after which each snapshot halved the sums again with s
unchanged. At full size the window was gone about 47 snapshots after saturation
(15 to take s from 16 to 31, then about 32 halvings), which a cell with MIN_COUNT
near 2^24 - 1, or one left unloaded for about 5 s at one lane, would meet. The
rule is now that a snapshot that finds the count at its top halves the sums and
the count together and keeps s, so the weight and the count stay together and
the mean is kept. The models run with this rule. The broken variant keeps the
old rule. Its count stays at 7 while the weight first grows with s and then
halves at the top s, and the model stops when the weight falls below the count.
Under the new rule s never passes 2 in the models (16 in the design), and no
accumulator leaves its range.

Nothing else was found. In particular, the loader's slots r(e) + 2 are free in
every bank of the derivative's map, also for the entries whose loader read falls
in the frame after, and a handover in the frame right after another one does not
collide with the first one's last reads. No read register or write half of the
specified map is loaded again before it is used, and bank 4 is never accessed
in two consecutive cycles.

Decisions
~~~~~~~~~

These points are not fixed by the accumulation section, and the models take the
reading given here. The RTL should do the same or the section should say
otherwise.

- The models put the table slots 0 to 3 in cycles 0 to 3 of the frame, while the
  accumulation section and the RTL put slot 3 in cycle 5, after the count check.
  The models check only the order of the slots, which is the same, so their
  results stand.
- The bank cycles r(e) and r(e) + 4 and the loader's r(e) + 2 are counted on
  the same time base, a fixed number of cycles after the frame. The product bus
  latency therefore drops out.
- A loader read at r(e) + 2 >= 36 falls in the second frame after the handover
  and belongs to that handover.
- A load request is served from the first frame boundary at which it is high,
  because the sequencer samples load_req in cycle 0. A request that is high in
  cycle 0 is therefore taken at that boundary. The models let a request arrive
  at any boundary, so this does not change their results.
- A snapshot that sees n = 0, from the table, the forward or the override,
  writes its products alone and writes n = 1, s = 0 to the table.
- A snapshot that finds the count at its top halves the sums and the count
  ((top >> 1) + 1, which is 4 in the models and 2^23 in the design) and keeps s
  (finding 2).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Calibration and pilot snapshots are left out, because they change the product
but not the protocol. The register port's covariance and table reads are left
out, because their order against snapshots is free by the interface and they use
only slots that the models show to be free. The post-reset clear and resets are
left out, and both models start from the cleared state. The engine's own timing
is reduced to its requests, so the message model lets a new request follow as
soon as the words of the last one have arrived. The message model keeps two words
a cell instead of 36 entries, and the pipeline model keeps
no sums, so the arithmetic of the halving is checked only in the message model
and the exact cycles only in the pipeline model.

The pipeline model takes a read's data as captured at the end of the next cycle
even when the 1024x64 bank is accessed again in that cycle. That rests on the
macro's timing under the clock bounds of the bank map, which the model cannot
see. The window mode (alone, halve or add) reaches each bank stage from its own
snapshot, where the RTL delays a frame-wide flag, and the lane's product is
always the entry read two cycles before. Neither model was cut down for run
time: the pipeline model runs the design's whole frame and map.

Directed tests
~~~~~~~~~~~~~~

Each counterexample above becomes a directed testbench scenario at full size.
Every scenario is run at one lane, and checks the loaded covariance, n and s
exactly against the reference model, and TABLE_DATA after the load.

=====  ===========================================  ===============================================
Test   From                                         Scenario
=====  ===========================================  ===============================================
1      no forward                                   Two snapshots of cell 5 in consecutive frames,
                                                    then 257 in consecutive frames, so that the
                                                    halving at n = 256 is decided through the
                                                    forward. n = 257 and s = 1.
2      finding 1, override keeps s                  257 snapshots of cell 5 in consecutive frames
                                                    (s = 1), MIN_COUNT = 1, a load of cell 5 whose
                                                    boundary is the start of the 258th, then one
                                                    more snapshot of cell 5. The next load gets
                                                    n = 2 and s = 0 and the exact sum of the two.
3      handover read before slot 1                  Snapshots of cell 5 in every frame, with the load
                                                    boundary placed in turn at each frame so that a
                                                    snapshot is in frame 1 at the boundary. That
                                                    snapshot belongs to the old window, the one in
                                                    frame 0 to the new.
4      no override                                  As test 3, checking that the snapshot in frame 0
                                                    at the boundary writes its products alone, so
                                                    the new window holds exactly its product.
5      D = 3 at three lanes, loader at r(e) + D     Snapshots of cells 5 and 6 alternating in every
                                                    frame, with loads of cell 5 and of cell 6 while
                                                    the other cell's snapshot is in frame 1. Every
                                                    loaded window is exact, and an assertion in
                                                    bank 4's wrapper flags two accesses in
                                                    consecutive cycles.
6      loader read in cycle 0 of the next frame     A load of cell 5 whose last old snapshot started
                                                    in the frame before the boundary, checking
                                                    entries 27 to 35 (the spilled writes and the
                                                    loader reads at r(e) + 2 >= 36).
7      finding 2, saturated count                   Table word of a cell preset by the testbench to
                                                    n = 2^24 - 1 and s = 30, then snapshots of it.
                                                    The first one halves the sums and sets n = 2^23
                                                    with s kept at 30. A second cell holds 256 equal
                                                    snapshots and is preset to n = 2^24 - 16 and
                                                    s = 16, then takes 70 more, and its loaded mean
                                                    stays within 1 % of the exact one.
=====  ===========================================  ===============================================
