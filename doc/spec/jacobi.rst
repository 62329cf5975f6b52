Jacobi engine
-------------

The Jacobi engine takes one cell's covariance window at a time, scales it to
24-bit entries with one block exponent, and diagonalizes it by cyclic complex
Jacobi rotations. The matrix lives in flops (the upper triangle, 8 real diagonal
and 28 complex entries), the eigenvectors live in the 64x64 SRAM, and one
multiplier of three 24 by 16 bit lanes does every product. Each new entry is a sum
of three products, so the multiplier delivers one rounded result a cycle. An
iterative CORDIC gives the phase of the pivot entry and the rotation angle. When the sweeps are done, the eigenvalues are
sorted, the sources are counted against the smallest eigenvalue, and the signal
eigenvectors are offered to the search.

Every value below is an integer. "round14(x)" is floor((x + 2^13) / 2^14), so
halves round up, and "sat24(x)" clips to the symmetric range -(2^23 - 1) to
2^23 - 1. Because both ends of the range are symmetric, a conjugate or a negation
of a stored value never overflows. A sum written in one formula is formed exactly
and rounded once.

Loading a window
~~~~~~~~~~~~~~~~

Cells are taken round-robin from 0 to 127 while `enable` is high, starting from
cell 0 after a reset. The engine raises load_req with load_cell and holds both
until load_grant. If `enable` falls first, the engine withdraws the request and
goes back to idle without moving to the next cell, so the same cell is asked
for first when `enable` is high again. The sequencer grants only a request that
is still high in cycle 4 of the frame, where it decides the load.

From idle the engine raises load_req in the cycle after the first cycle in which
it sees `enable` high. So when a CTRL write sets the last of enable and
manifold_valid, the sequencer takes the request at the first frame cycle 0 that
comes at least two cycles after the cycle in which the core starts the write
(Register port crossing). A grant with load_taken low skips the cell, and the
engine asks for the next one. A taken grant pulses
cell_loaded and brings n (load_count) and s (load_exp). The same grant samples
SWEEPS, OFF_THRESHOLD and SRC_THRESHOLD, and the cell runs with these copies. A
write to any of them while a cell is in the engine therefore takes effect from the
next cell on.

The 36 words of the window then arrive on the return bus without stalls. The
block has one lane, so they come one a cycle, entry e in cycle 37 + e after the
grant. The engine itself still takes NUM_LANES words a cycle, and its unit test
runs it at one, two and three lanes. The load relies on the accumulator's return
order: with S = 36 / NUM_LANES, entry e is on lane e mod NUM_LANES in cycle
S + 1 + e div NUM_LANES after the grant, so the entries of group g arrive
together. An assertion in the engine fails on a return word in any other lane or
cycle, and on a missing one.

A raw word x (32-bit I and Q) is split on arrival. Its upper 24 bits x[31:8] go
straight into the entry's matrix flops, and the low bytes of I and Q go into the
SRAM word g (16 bits per lane position, I in the low byte). In this way a whole
group is stored in one cycle, with one SRAM write and without a buffer. The write
reaches the SRAM one cycle after its group arrives, so the last one falls in the
first cycle of the scaling. The trace is summed as the words arrive::

    T = sum of the I parts of the 8 diagonal words (35-bit, signed)

Scaling
~~~~~~~

The block shift is chosen from the trace so that T >> shift lies in [2^21, 2^22)::

    shift = bitlength(T) - 22    for T > 0,    shift = -21    for T <= 0

so shift is between -21 and 12 (T is below 8 x 2^31). A negative shift is a left
shift for weak windows. Each entry is rebuilt from its two halves and scaled::

    a = sat24(floor((x + 2^(shift-1)) / 2^shift))    for shift > 0
    a = sat24(x x 2^-shift)                           for shift <= 0

for I and Q alike. The diagonal's Q is zero. The engine scales one part a cycle,
the real part first, and writes the entry when both are done. The SRAM word of
entry e is read in scaling step 2e + 1, its two parts are scaled in steps 2e + 3
and 2e + 4, and the entry is written in step 2e + 5, so the scaling takes 76
cycles. The block shift is taken in step 0, while the last low bytes are still
being written. A right shift is made
one bit short and finished by adding one and dropping that bit, which gives the
same rounding. A left shift saturates when any bit that leaves the 24-bit range
differs from the sign.

Because the covariance is positive
semidefinite, every eigenvalue and every diagonal entry is at most the trace, which
is now under 2^22, and every off-diagonal magnitude is at most half of it. A
rotation keeps the eigenvalues, so the entries stay inside these bounds, and 24-bit
signed storage keeps a factor of two for rounding. This is why the trace and not
the largest entry sets the shift: with one strong source on all antennas, every
entry of the raw window is equal, and the first rotation doubles a diagonal entry.

The reported scale is shift + s (7-bit signed), so the window's sum of products is
about a x 2^scale.

The matrix
~~~~~~~~~~

Entry e holds (i, j) with i <= j, row by row as on the return bus (entry 0 is
(0,0), entry 7 is (0,7), entry 8 is (1,1), entry 35 is (7,7)). A read of a_kp with
k > p returns the conjugate of the stored (p, k), and a write of a_kp with k > p
stores its conjugate. One read port and one write port serve the whole engine.
Each entry sits behind its own clock gate.

Rotations
~~~~~~~~~

A rotation on (p, q), p < q, makes a_pq zero with G = D R, where
D = diag(1, e^-i phi) on (p, q) turns a_pq = r e^(i phi) real and R is the real
rotation by theta with R_pp = R_qq = c, R_pq = s, R_qp = -s. The angle satisfies
tan 2 theta = 2r / d with d = a_qq - a_pp and ``|theta|`` <= pi/4, so theta has the sign
of d (positive for d = 0). For every k other than p and q::

    a'_kp = c a_kp - w a_kq        w  = s e^-i phi
    a'_kq = s a_kp + w2 a_kq       w2 = c e^-i phi
    a'_pp = a_pp + s (s d - 2 c r)
    a'_qq = a_qq - s (s d - 2 c r)
    a'_pq = 0

The diagonal formula is the familiar a'_pp = a_pp - r tan theta written with
products only. Its error grows with r and not with d, so a converged pair with a
large gap between its eigenvalues is left alone instead of drifting by a rounding
of d in each sweep.

The CORDIC
~~~~~~~~~~

The CORDIC makes one micro-rotation a cycle, with 16 iterations (i = 0 to 15) a
run. It has a main vector (x, y), 30-bit signed with two fraction bits, a slave
vector (u, v), 21-bit signed in Q2.18, and an angle z, 21-bit signed. A
micro-rotation by sigma atan(2^-i) (sigma = +1 counterclockwise) is::

    x' = x - sigma (y >> i)      y' = y + sigma (x >> i)
    u' = u - sigma (v >> i)      v' = v + sigma (u >> i)
    z' = z - sigma A_i

with arithmetic shifts (floor). In vectoring sigma = -1 if y >= 0, else +1. In
rotation sigma = +1 if z >= 0, else -1. The gain of 16 iterations is
K = 1.64676, and the slave starts at 1/K, so it comes out as a unit vector.

=============  ==========================================  =============================
Constant       Value                                       Meaning
=============  ==========================================  =============================
A_i, run 2     205887, 121542, 64220, 32599, 16363, 8189,  round(atan(2^-i) x 2^18)
               4096, 2048, 1024, 512, 256, 128, 64, 32,
               16, 8
A_i, run 3     411775, 243085, 128439, 65198, 32725,       round(atan(2^-i) x 2^19)
               16379, 8191, 4096, 2048, 1024, 512, 256,
               128, 64, 32, 16
1/K, Q2.18     159188                                      slave start
K, Q1.14       26981                                       multiplier coefficient
1/K, Q1.14     9949                                        multiplier coefficient
=============  ==========================================  =============================

A rotation uses three runs:

1. Phase. x = 4 Re(a_pq), y = 4 Im(a_pq), u = 1/K, v = 0. If x < 0, x, y and u are
   negated first, which turns the main vector by pi and keeps it inside the
   CORDIC's range of about 99 degrees. Vectoring ends with x1 = x = 4 K r and with
   the slave at e^-i phi, which is rounded to Q1.14 as
   (round(u / 16), round(v / 16)) = (cos phi, -sin phi), with round(t / 16)
   meaning floor((t + 8) / 16).
2. Angle. x = 4 Kd with Kd = round14(min(``|d|``, 2^23 - 1) x 26981), y = 2 x1, z = 0.
   Vectoring leaves z = 2 ``|theta|`` in units of 2^-18 rad. Only the direction of
   (Kd, 2 K r) matters here, so both parts carry the same gain and no magnitude
   has to be compensated.
3. Rotation. u = 1/K, v = 0, and z from run 2 is read as ``|theta|`` in units of
   2^-19 rad, which is why this run has its own table. The slave ends at
   (cos theta, sin ``|theta|``), and c = round(u / 16), s = round(v / 16) with the sign
   of d applied to s.

The true magnitude is r = round14(min(floor(x1 / 4), 2^23 - 1) x 9949). It is
needed only for the diagonal and the sweep measure.

If a_pq is exactly zero, the angles are undefined. The rotation then takes c = 2^14,
s = 0 and e^-i phi = (2^14, 0), and with these every formula below returns its
input unchanged.

Coefficients and the update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With d_s = sat24(d) and the Q1.14 values above::

    w  = (round14(s cos phi), round14(-s sin phi))
    w2 = (round14(c cos phi), round14(-c sin phi))
    e  = sat24(round14(s d_s - 2 c r))

For each k other than p and q, in increasing order, with a = a_kp and b = a_kq
read before the rotation::

    a'_kp.I = sat24(round14(c a.I - (w.I b.I - w.Q b.Q)))
    a'_kp.Q = sat24(round14(c a.Q - (w.I b.Q + w.Q b.I)))
    a'_kq.I = sat24(round14(s a.I + (w2.I b.I - w2.Q b.Q)))
    a'_kq.Q = sat24(round14(s a.Q + (w2.I b.Q + w2.Q b.I)))

and for the pivot::

    a'_pp = sat24(round14(a_pp x 2^14 + s e))
    a'_qq = sat24(round14(a_qq x 2^14 - s e))
    a'_pq = 0

Note that w and w2 fold the phase into the coefficients. Each new entry is then a
sum of products of the old entries, rounded once, and no product waits for another.

The lanes take the entries as stored. When a_kp or a_kq is read below the diagonal,
the products of its Q part change sign instead of the operand. A result that is
stored conjugated (a'_kp.Q for k > p, a'_kq.Q for k > q) is formed negated with
8191 in place of 8192, because floor((-x + 8191) / 2^14) is exactly
-round14(x), and sat24 is symmetric.

======================  =================  ====================  ====================
Result                  Lane 0             Lane 1                Lane 2
======================  =================  ====================  ====================
Kd                      ``|d_s|`` x K      -                     -
r                       x1 x 1/K           -                     -
w.I, w.Q, w2.I          cos phi x s        -sin phi x s          cos phi x c
e and w2.Q              s d_s              -2 c r                -sin phi x c
a'_kp.I                 c a.I              -w.I b.I              +w.Q b.Q
a'_kp.Q                 c a.Q              -w.I b.Q              -w.Q b.I
a'_kq.I                 s a.I              +w2.I b.I             -w2.Q b.Q
a'_kq.Q                 s a.Q              +w2.I b.Q             +w2.Q b.I
a'_pp                   s e                a_pp x 2^14           -
a'_qq                   -s e               a_qq x 2^14           -
source threshold        lambda_min x SRC   -                     -
======================  =================  ====================  ====================

In the w slot, lanes 1 and 2 are rounded on their own and not added to lane 0.
In the e slot, lane 1 is added to lane 0 to form e, and only lane 2 (w2.Q) is
rounded on its own. The eigenvector columns use the four row slots with a = v_kp and
b = v_kq.

Eigenvectors
~~~~~~~~~~~~

V starts as the identity and becomes V G after each rotation. Element V[k][j]
(antenna k of eigenvector j) is SRAM word 8k + j with I in bits [23:0] and Q in
bits [47:24], in Q1.22, so the identity is 2^22. The columns use the same formulas
as the matrix rows, for all eight k::

    v'_kp = sat24(round14(c v_kp - w v_kq))
    v'_kq = sat24(round14(s v_kp + w2 v_kq))

with the I and Q parts expanded as for a'_kp and a'_kq. The 24-bit storage keeps
the rounding of about 70 rotations a column well below the Q1.14 output.

Sweeps
~~~~~~

A sweep is 28 rotations in the order (0,1), (0,2) .. (0,7), (1,2) .. (6,7). Its
off-diagonal measure is the sum of r over its 28 rotations (32-bit, below 2^28).
The sweeps stop after the first sweep whose measure is below OFF_THRESHOLD, or when
the number of sweeps reaches SWEEPS (1 to 10), both as sampled at the load grant.
With a threshold of 0 the engine always runs SWEEPS sweeps.

Sort, source count and subspace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eigenvalues are the diagonal entries, with negative values clamped to 0. They
are sorted from the largest down, and equal values keep the lower index first.
With lambda_min the smallest of the eight, the largest three are checked in order,
and the source count (0 to 3) is the number of them, up to the first that fails,
for which::

    16 x lambda_v > SRC_THRESHOLD x lambda_min

For each v below the count, vector v is column j of V, where j is the index of the v-th largest eigenvalue, rounded to
Q1.14 as sat16(floor((x + 128) / 256)) with sat16 clipping to +-32767. Vectors and
values at and above the count are zero.

=================  =====  ======================================================
Output             Bits   Value
=================  =====  ======================================================
subspace_cell      7      cell index of the window
subspace_sources   2      source count, 0 to 3
subspace_sweeps    4      sweeps run, 1 to 10
subspace_vectors   768    I of vector v, antenna k at ((v*8+k)*2)*16, Q 16 bits above
subspace_values    72     eigenvalue of vector v at v*24, matrix units
subspace_count     24     window count n
subspace_scale     7      shift + s, signed
subspace_cycles    16     cycles from the load grant to the first cycle of
                          subspace_valid, saturating
=================  =====  ======================================================

subspace_valid is held with every output stable until subspace_ready is seen, and
the engine starts the next cell only after that. During that time the matrix
flops hold the vectors: the 24 elements go into the first 24 off-diagonal entries,
which saves 768 output flops, because the matrix is not needed again before the
next load. busy is high from a taken grant until the subspace has been taken.

Timetable of a rotation
~~~~~~~~~~~~~~~~~~~~~~~

Every rotation takes 86 cycles on a fixed schedule. A slot issued in step t
writes its result into the matrix in step t + 4, and a slot in step t + 5 can use
it. The lane 1 and lane 2 results of the w and e slots are ready a step earlier.
An SRAM read in step t can be used in step t + 2. A result that goes to the SRAM
is written in step t + 5, because every input of the SRAM comes from a register
beside its pins.

==========  ===============================================================
Step        Action
==========  ===============================================================
0           load run 1 from a_pq, note a zero pivot
1, 2        read a_pp and a_qq. Write a_pq = 0
3           form d
1 to 16     run 1, phase
13          slot: Kd, which loads run 2 in step 17
17          slot: r. Keep e^-i phi, load run 2, load the slave for run 3
18 to 33    run 2, angle
34 to 49    run 3, rotation
50          c and s
51, 52      slots: w.I, w.Q and w2.I, then e and w2.Q
55 to 79    six indices k: a_kq is read in step 55 + 4j, a_kp in step 56 + 4j,
            and the four slots of index j run in steps 56 + 4j to 59 + 4j
80, 81      slots: a'_pp and a'_qq, with a_pp and a_qq read again
61 to 85    writes of the matrix update
85          read a_pq of the next rotation
==========  ===============================================================

The pivot entry of the next rotation is read in the last step of the current one
(in the last scaling step for the first rotation), when the read port is free and
the entry is final, and is held in the b operand register. Run 1 then loads from
that register, and the read port's select never reaches the CORDIC in the same
cycle.

The eigenvector columns of the previous rotation use the multiplier during the
CORDIC runs. Row k reads v_kp in step 13 + 4k and v_kq in step 15 + 4k, moves both
into the operand registers at the end of step 17 + 4k, issues its four slots in
steps 18 + 4k to 21 + 4k, and writes v'_kp in step 24 + 4k and v'_kq in step
26 + 4k. Reads fall on odd steps and writes on even ones, which keeps the single
SRAM port free of conflicts. An assertion fails on a read and a write requested
for the same cycle, on two writes in one cycle and on an access outside a cell.
The first rotation of a cell writes the identity into the SRAM instead, in steps
0 to 63. After the last rotation a tail of 54 cycles finishes its columns, and
its last write (v'_7q, step 54) falls in the first sort step, in which the SRAM is
otherwise idle. The next rotation starts only after the
update of the previous one has been written, because each rotation needs the
matrix that its predecessor left.

Cycle budget
~~~~~~~~~~~~

=====================================  ==============  ===========================
Phase                                  Cycles          At 10 sweeps
=====================================  ==============  ===========================
grant to the last return word          arrival         72 at one lane
scale, one part a cycle                76              76
rotations                              86 x 28 x N     24,080
eigenvector tail                       54              54
sort and source count                  13              13
subspace copy                          26              26
first cycle of subspace_valid          1               1
total                                  arrival + 170   24,322
                                       + 2,408 N
=====================================  ==============  ===========================

The engine's unit test gives the same 24,322 cycles at one lane, 10 sweeps and
a threshold of 0. With the search and its reports, a cell at the sweep clamp
takes 28,949 cycles in the testbench's workload run at 8.138 ns, under the limit
of 32,000. A rotation has about four cycles of margin against the 90 that the
limit allows.

Widths
~~~~~~

==========================  =========  =============================================
Quantity                    Width      Bound
==========================  =========  =============================================
matrix entry                24 signed  under 2^22 after scaling, one bit spare
CORDIC main vector          30 signed  4 x 1.65 x 2^24.2 in run 2, under 2^29
CORDIC slave vector         21 signed  at most 1.0 in Q2.18
CORDIC angle                21 signed  at most 1.75 rad x 2^18
product                     40 signed  24 by 16 bits
sum before rounding         43 signed  three products, one of them doubled
Kd                          26 signed  under 1.65 x 2^23
r and e                     24 signed  under 2^22.5
c, s, w, w2, e^-i phi       16 signed  Q1.14, at most 1.0
eigenvector element         24 signed  Q1.22 in the SRAM, Q1.14 at the output
off-diagonal measure        32         28 x 2^23
block shift                 6 signed   -21 to 12
==========================  =========  =============================================

Accuracy
~~~~~~~~

Against a double-precision eigendecomposition of the scaled window, the eigenvalues
after ten sweeps are within 5 x 10^-5 of the trace, and ``|A v - lambda v|`` for the
signal vectors is within 2 x 10^-4 of the trace. These figures come from 30 random
windows of zero to three sources and from single full-scale sources. A noiseless
single source leaves the seven other eigenvalues at a few hundred matrix units,
which is the rounding floor of the 24-bit matrix.
