Dinantian-AOA interface
=======================

This page says what a user of the block sees at its ports and registers. It is
written so that a testbench can be built from it alone. The numerics of the Jacobi
engine and the search are in the plan (Numerics of the Jacobi engine, Numerics of
the search); everything else that the ports show is given here.

Ports
-----

Every port is registered inside the block, so no combinational path runs from an
input to an output.

==============  =====  ======  ========  =================================================
Port            Dir    Width   Clock     Meaning
==============  =====  ======  ========  =================================================
core_clk        in     1                 core clock, 122.88 MHz (153.6 MHz in release 1.5)
core_rst_n      in     1       async     core reset, active low
snap_valid      in     1       core_clk  a snapshot is offered
snap_ready      out    1       core_clk  the block takes the snapshot in this cycle
snap_data       in     160     core_clk  antenna k at [20k+19:20k], I in the low 10 bits
snap_cell       in     7       core_clk  cell index 0 to 127
snap_pilot      in     1       core_clk  the snapshot is the injected calibration reference
rpt_valid       out    1       core_clk  a report word is offered
rpt_ready       in     1       core_clk  the receiver takes the word in this cycle
rpt_data        out    64      core_clk  report word
reg_clk         in     1                 register port clock, 40 MHz
reg_rst_n       in     1       async     register port reset, active low
reg_req         in     1       reg_clk   access request, four-phase
reg_write       in     1       reg_clk   1 for a write
reg_addr        in     12      reg_clk   word address
reg_wdata       in     32      reg_clk   write data
reg_ack         out    1       reg_clk   acknowledge, four-phase
reg_rdata       out    32      reg_clk   read data, valid while reg_ack is high, also for a write
scan_en         in     1       any       scan shift enable, 0 in normal operation
test_mode       in     1       any       test mode, 0 in normal operation
scan_in         in     8       shift     scan chain inputs
scan_out        out    8       shift     scan chain outputs, 0 while scan_en is low
==============  =====  ======  ========  =================================================

Snapshot and report values are two's complement. Both streams transfer a word in
every cycle in which valid and ready are both high. valid must not depend on ready,
and a word that is offered must stay unchanged until it is taken.

Snapshot link
-------------

The block takes at most one snapshot per frame. A frame is 36 core cycles, so at
122.88 MHz the link carries up to 3.41 M snapshots per second. The frame runs
freely from the end of the post-reset clear.
snap_ready is high whenever the one-deep input register is free, so a source that
keeps snap_valid high sees exactly one transfer per frame in steady state. Nothing
else in the block (a load, a halving, a register access) holds snap_ready low.

A snapshot with snap_pilot low is calibrated and added to the covariance of cell
snap_cell. A pilot snapshot only updates the calibration coefficients. Its snap_cell
is ignored, and it counts in SNAP_COUNT.

Calibration
~~~~~~~~~~~

Each antenna k has a coefficient c_k with 16-bit I and Q in Q2.14 (16384 is 1.0).
After a core reset every c_k is 16384 + 0j. For a snapshot with raw samples x_k
(10-bit I and Q), the calibrated sample is::

    t = c_k * x_k                         (complex product, exact)
    y_k = sat12((t + 2^13) >> 14)         (I and Q separately, arithmetic shift)

where sat12 clips to -2047 to +2047. The symmetric range keeps every product of the
accumulation below 2^23 in magnitude.

For a pilot snapshot, after y_k is formed, each coefficient is updated once::

    e_k = r - y_k                          (r is CAL_REFERENCE, 12-bit I and Q)
    d_k = (e_k * conj(x_k)) >> CAL_SHIFT   (I and Q separately, arithmetic shift)
    c_k = sat16(c_k + d_k)                 (-32768 to 32767)

The next snapshot accepted after a pilot snapshot is calibrated with the updated
coefficients.

While CTRL.cal_hold is 1, a pilot snapshot updates no coefficient. It is still
calibrated, counted in SNAP_COUNT and never accumulated, and every c_k keeps its
value. A host write of CAL_COEF k still loads c_k. The bit is sampled once for
each pilot, when the block starts that pilot's calibration, so a pilot updates
either all eight coefficients or none. Once the bit is
cleared, the next pilot updates the loop again.

A pilot accepted after the reg_ack of a CTRL write follows the cal_hold that
the write stored. A pilot accepted at least one frame (36 core cycles)
before that write's reg_req rises follows the value from before the write. For a
pilot accepted in between, either outcome can occur, but it is the same for all
eight coefficients. A core reset clears cal_hold.

A host write of CAL_COEF takes effect for every snapshot that is accepted after
the write is acknowledged. A snapshot accepted at least 44 core cycles before the
write's reg_req rises uses the old value, and one in between may use either. If a
host write and a pilot update meet on the same coefficient in one cycle, the host
write wins. The order of a write against a pilot snapshot that is already in
flight is otherwise free: c_k ends either as the host's value (the pilot first)
or as the pilot's update of the host's value (the write first, when the pilot
was calibrated with it).

A pilot accepted after the reg_ack of a CAL_SHIFT or CAL_REFERENCE write uses the
new value. For a pilot in flight, each coefficient's update may use either value.

Covariance accumulation
~~~~~~~~~~~~~~~~~~~~~~~

Each cell has a window: 36 accumulators (the upper triangle of the 8x8 Hermitian
covariance, 32-bit I and Q each), a 24-bit snapshot count n and a 5-bit exponent s.
Entry e numbers the upper triangle row by row: entry 0 is (0,0), entry 7 is (0,7),
entry 8 is (1,1), and entry 35 is (7,7). For entry (i, j) a snapshot adds::

    p = y_i * conj(y_j)                    (exact, |p| < 2^23 per component)
    acc = acc + round(p, s)                (per component)

where round(v, k) = (v + 2^(k-1)) >>> k for k >= 1 and round(v, 0) = v, which
rounds to nearest with ties up. The imaginary part of a diagonal entry is always
0. Before a snapshot is added, if n >= 256 << s, the window is halved in place:
every accumulator becomes round(acc, 1) = (acc + 1) >>> 1, s goes up by one, and
the snapshot's product is then added as round(p, s + 1). n then goes up by one.

A snapshot that finds n = 2^24 - 1 halves the accumulators and the count
together and keeps s. Every accumulator becomes round(acc, 1) + round(p, s), and
n becomes ((2^24 - 1) >> 1) + 1 = 2^23. The window's mean (acc * 2^s / n) is
kept, so a cell that is not loaded for a long time goes on averaging. Only the
count threshold raises s, so s never exceeds 16, and the accumulators stay within
32 bits.

The first snapshot of an empty window (n = 0) writes its product alone, with s = 0.

After a core reset every accumulator and every table word is cleared to zero.
snap_ready and reg_ack stay low until the clear is done. snap_ready and
STATUS.ready rise at most 1,024 core cycles after core_rst_n rises.

Windows and loads
~~~~~~~~~~~~~~~~~

The Jacobi engine takes cells round-robin, 0 to 127. For each cell it asks the
accumulator for the window. At the next frame boundary the accumulator compares n
with MIN_COUNT. If n is lower the cell is skipped and its window is left as it is.
Otherwise the window is handed over: the engine gets the 36 accumulators, n and s
as they stand after every snapshot that started before that frame boundary, and
the cell starts a new empty window at the same boundary. A snapshot that starts at
or after the boundary belongs to the new window. So every snapshot lands in
exactly one window, whatever the timing of loads against snapshots.

A cell is started only while CTRL.enable and CTRL.manifold_valid are both set.
Clearing either bit starts no further cell once the write is acknowledged. A cell
already started finishes and sends its words, and STATUS shows engine busy or
search busy until it has. The round robin then resumes where it stopped. After a
core reset the first cell asked for is cell 0.

Report stream
-------------

For each cell that was loaded, the search sends between 0 and 3 report words,
largest peak first, followed by nothing else. The number of words is the smaller
of the source count and the number of local maxima that the search found. A cell
with a source count of 0 sends no word.

=========  =====  ======================================================
Bits       Field  Meaning
=========  =====  ======================================================
[63:57]    cell   cell index
[56:48]    bear   bearing index, 0 to 511, the manifold vector's address
[47:46]    nsrc   source count of the cell, 1 to 3
[45:44]    rank   0 for the largest peak, then 1 and 2
[43:40]    sweep  Jacobi sweeps used, 1 to 10
[39:32]    pexp   power exponent
[31:16]    pman   power mantissa, 0 or 32768 to 65535
[15:0]     fit    projection ratio P/N of the bearing, 0 to 65535 for 0 to 1
=========  =====  ======================================================

The power is pman * 2^(pexp - 142), in units of the calibrated sample's squared
LSB per antenna and snapshot. The definitions of the projection P, the norm N and
the power are in the plan (Numerics of the search). A local maximum is a bearing
b whose ratio is above that of b - 1 and not below that of b + 1, with the indices
wrapping round at 512. Ratios are compared by cross-multiplication, without
division.

rpt_valid and rpt_data come from registers, and rpt_ready goes only into
registers. While rpt_valid is high and rpt_ready low the word stays exactly
as it is, and rpt_valid may rise while rpt_ready is low. After a word is
taken, rpt_valid is low for at least one cycle, so the stream carries at most one
word every second cycle.

A power of 0 is sent as pman 0 and pexp 0. The power and the fit come from a
second reading of the bearing's manifold word after the scan. A word written
during the search can give N = 0 there, and then P and the power are 0 and the
fit is 65535.

Register port
-------------

A transfer is a four-phase handshake. reg_clk may stop while no access is under
way, with reg_req and reg_ack low. The host raises reg_req with reg_write,
reg_addr and reg_wdata stable, and keeps them stable while reg_req is high. The
block raises reg_ack when the access is done, with reg_rdata valid. The host then
lowers reg_req, and the block lowers reg_ack. A new request may start
once reg_ack is low. The host may change reg_req in the reg_clk cycle in which it
sees reg_ack change. An access takes about three core cycles and six register
cycles. reg_ack stays low while the core is in reset or clearing, so a request
waits until the block is ready. The one exception is an access that the core
finished just before a core reset: its reg_ack can still rise, with its own read
data, in the two reg_clk cycles after the reset asserts.

Addresses that no register holds read 0 and ignore writes. Reserved bits read 0.

A write also returns a word in reg_rdata. It is the value that a read of the same
address would have returned in place of the write, so the register's contents
before the write. A write of MIN_COUNT, for example, returns the old stored count,
a write of a read-only register such as ID or SNAP_COUNT returns its value as a
read would, and a write of MAN_DATA_HI or of an address that no register holds
returns 0. CAL_COEF k, COV_I and TABLE_DATA are the exceptions (Register notes).

=======  ==============  ====  ==========  ===================================================
Address  Name            Type  Reset       Fields
=======  ==============  ====  ==========  ===================================================
0x000    ID              RO    0x414F4101  block identity and version
0x001    STATUS          RO    0           [0] clearing, [1] ready, [2] manifold_valid, [3] engine busy, [4] search busy
0x002    CONFIG          RO    0x00002401  [1:0] lane count, [15:8] frame length in cycles
0x003    CTRL            RW    0           [0] enable, [1] manifold_valid, [2] cal_hold
0x004    MIN_COUNT       RW    1           [23:0] least snapshot count for a load, 1 to 2^23
0x005    SWEEPS          RW    8           [3:0] largest number of sweeps, 1 to 10
0x006    OFF_THRESHOLD   RW    0           [31:0] off-diagonal stop threshold
0x007    SRC_THRESHOLD   RW    64          [11:0] source threshold, a ratio in units of 1/16
0x008    CAL_REFERENCE   RW    0           [11:0] reference I, [27:16] reference Q
0x009    CAL_SHIFT       RW    12          [4:0] loop shift
0x010+k  CAL_COEF k      RW    0x4000      [15:0] I, [31:16] Q of coefficient k, k = 0 to 7
0x020    MAN_ADDR        RW    0           [9:0] manifold word: [8:0] bearing, [9] 0 for bank A, 1 for bank B
0x021    MAN_DATA_LO     RW    0           bits [31:0] of the next manifold word
0x022    MAN_DATA_HI     WO                bits [63:32]; a write stores the word and then increments MAN_ADDR, from 1023 to 0
0x030    COV_SELECT      RW    0           [6:0] cell, [13:8] entry 0 to 35
0x031    COV_I           RO                reading fetches the selected accumulator and returns its I part
0x032    COV_Q           RO    0           Q part of the accumulator fetched by the last COV_I read (0 until the first COV_I read)
0x033    TABLE_SELECT    RW    0           [7:0] table address (the cell for 0 to 127)
0x034    TABLE_DATA      RO                [23:0] n, [28:24] s, read from the table at TABLE_SELECT
0x040    SNAP_COUNT      RO    0           snapshots accepted, wrapping
0x041    REPORT_COUNT    RO    0           report words sent, wrapping
0x042    CELL_COUNT      RO    0           cells loaded, wrapping
0x043    CELL_CYCLES     RO    0           core cycles of the last finished cell, from its load to its last report, without the cycles in which its subspace waited for the search
0x044    CELL_RESULT     RO    0           [6:0] cell, [9:8] source count, [15:12] sweeps of the last finished cell
=======  ==============  ====  ==========  ===================================================

Register notes:

- CONFIG: the block is built at one lane, with a frame of 36 cycles, so CONFIG
  always reads 0x00002401.
- MIN_COUNT: a written 0 is stored as 1, so that an empty window is never loaded,
  and a value above 2^23 is stored as 2^23. A window whose count saturates is
  halved back to 2^23, and it must still reach the minimum. Bits above 23 are
  ignored, so a write of 2^24 stores 1.
- SWEEPS: a written 0 is stored as 1 and a value above 10 as 10. Bits above 3
  are ignored, so a write of 0x11 stores 1.
- SWEEPS, OFF_THRESHOLD and SRC_THRESHOLD are sampled when the engine is granted
  a cell's window. A cell granted after the write's reg_ack uses the new value. A
  cell granted while the write is in flight may use either value, and that order
  is free.
- SRC_THRESHOLD: eigenvalue k counts as a source if 16 * lambda_k > SRC_THRESHOLD *
  lambda_min, where lambda_min is the smallest eigenvalue. At most the three largest
  count.
- CTRL.manifold_valid: the host sets it after it has written all 1024 manifold
  words. A core reset clears it, because a reset during a manifold access can
  disturb the macro's contents. While it is clear no cell is started.
- CTRL.cal_hold: while it is set, pilot snapshots leave the coefficients as they
  are (Calibration). A write of CTRL sets all three bits, so the host writes
  enable and manifold_valid with the values that it wants to keep.
- TABLE_DATA packs n in [23:0] and s in [28:24]. Addresses 128 to 255 read 0.
- SNAP_COUNT, REPORT_COUNT and CELL_COUNT: a read returns the count of one core
  cycle between the rise of reg_req and the rise of reg_ack. An event is counted
  from two core cycles after it.
- CAL_COEF k, COV_I and TABLE_DATA fetch their data only for a read. A write of
  any of them returns 0 in reg_rdata, whatever the coefficient, accumulator or
  table word holds, and a write of COV_I or TABLE_DATA fetches nothing.
- COV_I reads the accumulator as it stands when the read reaches the bank. The value
  may therefore include or leave out a snapshot that is being added at that moment.
  It is the accumulator that COV_SELECT names when the read starts, however soon
  the read follows another COV_I read or a COV_SELECT write.
- MAN_DATA_HI: the manifold word is written in a cycle that the search does not use.
  A write during a search goes into the bank, and whether that search sees the old
  or the new word is free. The host should write while CTRL.enable is clear.
- Manifold words: bank A holds antennas 0 to 3 and bank B antennas 4 to 7 of the
  same bearing at the same address. Antenna k of a word sits at [16m+7:16m] (I) and
  [16m+15:16m+8] (Q), with m = k mod 4, as 8-bit two's complement values.

Resets
------

Each reset asserts at once and releases in step with its own clock. Each must be
held low for at least four cycles of its own clock. The two may be applied in
either order, apart or overlapping.

A core reset alone clears every core register, the coefficients, the covariance
windows and the table, stops the report stream at once (a word on offer is lost),
clears CTRL.manifold_valid and starts the clear. The register port's own logic is
untouched. An access that is under way when the core reset arrives is carried out
once the core is ready again. Register writes are idempotent except MAN_DATA_HI;
that one can repeat, which does no harm because the manifold is invalid after the
reset.

A register port reset alone clears the port's handshake state and leaves every
core register as it was. An access under way is either carried out once or not at
all, never with other data. The host must start it again. The core may still be
serving the old access when the reset ends, since a COV_I or TABLE_DATA read can
take up to about 150 core cycles. A request raised after the reset waits until
that access is over, up to about 1.3 us, and is then carried out and
acknowledged with its own data.

No port takes a transfer while the logic behind it is in reset. A request that is
raised in the first cycle after a reset ends is served.

Test mode
---------

With test_mode high both internal resets are held inactive and every clock gate
is open while scan_en is high. scan_in and scan_out carry eight chains: chains 0
to 6 hold the core_clk flops and chain 7 the reg_clk flops. In normal operation
scan_en and test_mode are 0.
