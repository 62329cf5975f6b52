Accumulation schedule
---------------------

The accumulator works on a free-running frame of S = 36/NUM_LANES core cycles
(36, 18 or 12). The frame counter starts at the end of the post-reset clear and
never stops. A snapshot starts only in cycle 0 of a frame, and every access to
the covariance banks and the table sits in a fixed slot of the frame, so that
the schedule is the same whatever the gaps between snapshots.

Snapshot pipeline
~~~~~~~~~~~~~~~~~

A snapshot taken by the input register waits there until the next frame starts.
In that frame (frame 0 of the snapshot) it is calibrated and its cell's table word
is read. In the following frame (frame 1) its 36 products are formed and sent to
the banks, and its table update is written. The input register is free again from
cycle 1 of frame 0, so one snapshot can be accepted in each frame.

In cycle c of frame 1, lane l takes entry e = NUM_LANES * c + l. Entry e lives in
bank e mod 9 at word 4 * cell + e div 9, so every bank serves exactly four entries
of each snapshot. Each bank reads its word in cycle r(e) = floor(e / NUM_LANES)
(counted from the start of frame 1 in the bank's own pipeline), captures the read
data at the macro's pin edge in the next cycle, adds the shifted product, and
writes the sum back D cycles after the read.

===========  =====  ====  ==================================================
NUM_LANES    S      D     read cycles of bank 0 in a frame
===========  =====  ====  ==================================================
1            36     3     0, 9, 18, 27
2            18     3     0, 4, 9, 13
3            12     2     0, 3, 6, 9
===========  =====  ====  ==================================================

D is chosen so that no bank is read and written in the same cycle. At three
lanes a bank is read every three cycles, so D = 3 would put a write on the next
read. A word is read again no sooner than S cycles later, so the bank itself has
no read-after-write hazard.

Free bank slots
~~~~~~~~~~~~~~~

For every lane count and every bank, cycle r(e) + 1 is neither a read nor a
write of any snapshot (taken modulo S, since the last entries spill into the next
frame). These are the loader's slots: the loader reads entry e of its cell in
cycle r(e) + 1 of the frame that follows the handover. The register port's
covariance reads use the same slots in a frame in which the loader is idle.

Table slots
~~~~~~~~~~~

The 256x32 table holds one word per cell: the count n in [23:0] and the exponent
s in [28:24]. It has four fixed slots in each frame:

==========  ====================================================================
Slot        Access
==========  ====================================================================
0           read for the snapshot in its frame 0
1           write for the snapshot in its frame 1
2           read for the loader (count check and handover)
3           write for the loader (the handed-over cell's new empty window), or a
            register port read when the loader has nothing to write
==========  ====================================================================

The snapshot that reads in slot 0 may be of the same cell as the one that writes
in slot 1 of the same frame, which has not landed yet. Its count and exponent are
then taken from the one forward out of the pending write.

Halving
~~~~~~~

The slot 0 read (or the forward) gives n and s. If n >= 256 << s the snapshot is a
halving snapshot: each bank writes (acc >>> 1) + (p >>> (s + 1)) and the table is
written with s + 1. Otherwise each bank writes acc + (p >>> s). If n = 0 the bank
writes p alone and ignores the read data. n then becomes n + 1, saturating at
2^24 - 1. Once n has saturated, every snapshot halves, up to s = 31.

Handover between windows
~~~~~~~~~~~~~~~~~~~~~~~~

A load request names a cell X. At the next frame boundary B the sequencer reads
X's table word in slot 2. That read comes after the slot 1 write, so it includes
every snapshot whose frame 0 started before B. These make up the old window. If
n < MIN_COUNT the load is refused and nothing changes. Otherwise:

- the engine gets n and s, and X's table word is written to zero in slot 3;
- a snapshot of X whose frame 0 starts at B has read the old word in slot 0. The
  sequencer overrides it to n = 0 in slot 2, so the snapshot starts the new window
  and writes its products alone. A snapshot of X whose frame 0 starts later sees
  n = 0 in the table or through the forward;
- in the frame after B (frame B + S) the loader reads X's 36 words in the free
  slots r(e) + 1 and sends them on the return bus, NUM_LANES words a cycle at most.

The old window's last snapshot started frame 0 at B - S and writes entry e in
cycle r(e) + D of frame B, which is before cycle r(e) + 1 of frame B + S because D
is less than S + 1. A snapshot of the new window is in its frame 1 in frame B + S
at the earliest. It reads entry e in cycle r(e) and writes in cycle r(e) + D, so
the loader's read in cycle r(e) + 1 comes after the old window's last write and
before the new window's first. The loader therefore sees exactly the old window.
