MUSIC search
------------

The search takes the signal subspace of one cell from the Jacobi engine, scans
the 512 manifold vectors against it, finds the three largest local maxima of the
fit ratio and sends one report word for each of them, up to the cell's source
count. The reference model (the search model of the project) is the arbiter of
every rounding given here.

Subspace and search registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

subspace_ready is high while the search is idle. On the cycle in which
subspace_valid and subspace_ready are both high, every subspace field is copied
into the search registers (of the vectors, bits 15 to 3 of each component), and the search starts in the next cycle. Nothing is
read from the subspace ports after that cycle.

=================  =====  =========================================================
Field              Bits   Meaning
=================  =====  =========================================================
cell               7      cell index, copied into every report word
sources            2      source count S, 0 to 3
sweeps             4      Jacobi sweeps used, copied into every report word
vectors            768    eigenvector v, antenna k: I and Q, 16 bits each, Q1.14
values             72     eigenvalue lambda_v, 24 bits unsigned, matrix units
count              24     snapshot count n of the window
scale              7      signed power of two from matrix units to window units
cycles             16     decomposition cycles, added to the search's own cycles
=================  =====  =========================================================

The window units that scale leads to are those of the sum of y y^H over the
window's snapshots, with the halving exponent already taken out, so that
lambda_v * 2^scale / n is an eigenvalue of the sample covariance in calibrated
LSB^2. Vectors and eigenvalues with index v >= S are taken as zero.

A source count of 0 starts no scan and sends no word. The cell still finishes.

Projection of one bearing
~~~~~~~~~~~~~~~~~~~~~~~~~

Bearing b has antenna values a_k (8-bit I and Q, from bank A for k = 0 to 3 and
bank B for k = 4 to 7). The eigenvector components are used at 12 bits, each
rounded half up from Q1.14 to Q1.10 and saturated::

    w = min((v + 8) >> 4, 2047)                    (arithmetic shift)

The search registers keep bits 15 to 3 of every component, and rounding those 13
bits half up by one more bit gives the same w as rounding all 16. For each signal
vector the search then forms the projection exactly::

    g_v = sum_k conj(a_k) * w_k
        = sum_k (aI wI + aQ wQ)  +  j sum_k (aI wQ - aQ wI)

Each product is below 2^18 in magnitude and the sum of sixteen is within 2^22, so
g_v is held exactly in 24 bits. Each component is then rounded to 13 bits::

    r = clip((g + 2^7) >> 8, -4095, 4095)          (arithmetic shift)

The accumulators start from 2^7, so the rounding costs no adder. Because w is v
over 16, r is still about g / 2^12 in the units of the full-width vector. With
unit-norm eigenvectors (2^28 in Q1.14) and a full-scale manifold (||a|| <= 512)
a component never exceeds 2^23 in those units, so r stays within 2^11 and the
clip leaves a factor of two for vectors that are not normalized.

In hardware the antenna value is not kept as it is read. The select register
holds its four radix-4 digits (each -2 to 2, as a sign and whether its size is
one or two), and each projection component adds the eight partial products of
its two terms, the one that completes each negated row and the accumulator in
one sum. The norm takes the antenna value back from the digits. This changes no
result. It puts registers right at the selects of the partial products, which
are the widest fan-out of the cycle.

Rounding the vectors saves about a quarter of the multiplier area. Its error in r
is about 0.3 LSB RMS for a manifold of amplitude 100, close to that of the
rounding of r itself. For a clean single source on an ideal eight-antenna manifold,
placed at random between bearings, and together with the truncation in the peak
finder below, the peak nearest the source moved in 32 of 240
cases (80 sources at each of the amplitudes 100, 30 and 9), by one index in all but
one, which moved by three at amplitude 30. The mean bearing error stays within 0.03
bearing steps of that of full-width vectors (0.34 against 0.33 at amplitude 100,
0.50 against 0.49 at 30, 0.78 against 0.81 at 9), and the largest error is
unchanged. Where the bearing is unchanged, the power moves by at most 0.6 % and the fit by at
most 220 of 65,536.

The squares and sums are exact::

    s_v = rI^2 + rQ^2                 (below 2^25)
    P   = s_0 + s_1 + s_2             (27 bits)
    N   = sum_k aI^2 + aQ^2           (at most 2^18, 19 bits)

Because r carries 2^14 / 2^12 = 4 times the true projection onto a unit vector,
the squared magnitude of r is 16 times that of a^H u, and the fit ratio is
P / (16 N). It lies between 0 and 1 when the vectors are orthonormal, apart from
rounding.

Peak finder
~~~~~~~~~~~

Bearing b is a local maximum when its ratio is above that of b - 1 and not
below that of b + 1, with the indices wrapping round at 512. Ratios are never
divided. The peak finder works on P and N truncated to their leading 12 bits,
that is with every bit below those cleared (T(x) below), and ratio x is above
ratio y when::

    T(P_x) T(N_y)  >  T(P_y) T(N_x)

These products are exact. A value of 12 bits or fewer is kept whole. A bearing
with N = 0 has P = 0 and is therefore never above a neighbour, so it is never a
maximum, and a neighbour of it is never above it either.

The truncation makes ratios that differ by less than about 2^-11 compare equal or
in either order. It changes a decision only between ratios that close, such as
those of the two neighbours that straddle a source, and that is finer than the
rounding of the projection resolves at a matched bearing (r of about 1,100 in
magnitude at amplitude 100). Ties keep the rules below.

In hardware each operand is a 12-bit mantissa m with its leading one at bit 11
and the position L of that one in the exact value, so that T(x) = m 2^(L - 11).
One 12 x 12 multiplier forms X = m(P_x) m(N_y) and Y = m(P_y) m(N_x), which lie in
[2^22, 2^24) unless one of them is 0. With d = L(P_x) + L(N_y) - L(P_y) - L(N_x),
x is above y when X is not 0 and either Y is 0, d >= 2, or d is -1, 0 or 1 and
X 2^max(d, 0) > Y 2^max(-d, 0). Equality is tested the same way, and two zero
products are equal.

The maxima are ranked by ratio, largest first. Between equal ratios the lower
bearing index comes first. Only the first three are kept. The search sends
min(S, number of maxima, 3) words, in rank order.

The scan reads positions 0 to 514, one every eight cycles. Position p holds
bearing p mod 512, so bearings 0, 1 and 2 are read twice and bearing 0 is judged
between bearing 511 and its second reading of bearing 1. Each position has an
eight-cycle window on the shared multiplier, whose operands are registered one
cycle ahead of it:

=====  ===============================================  ===========================
Cycle  Product                                          Use
=====  ===============================================  ===========================
0, 1   P_p N_(p-1) and P_(p-1) N_p                      p rises above p - 1
2, 3   P_(p-1) N_peak0 and P_peak0 N_(p-1)              rank of p - 1 against peak 0
4, 5   the same with peak 1
6, 7   the same with peak 2
=====  ===============================================  ===========================

A candidate is a maximum when it rose above its predecessor and its successor did
not rise above it. That is known in the window after the candidate's own, and
the candidate is then inserted in the third cycle of the next window. Two
adjacent bearings can never both be maxima, so an insertion never changes the
peaks that the following candidate was ranked against.

The window of position p therefore decides on position p - 2, and only the
windows of positions 3 to 514 decide. Positions 1 to 512 are judged, so every
bearing is judged exactly once, bearing 0 as position 512. Position 0 serves only
as the predecessor of bearing 1, position 513 as the successor of bearing 0, and
position 514 only opens the window of the last decision. For example, with
sources at bearings 1 and 200 of equal fit, the peaks are 1 and 200, and bearing
1 is not found again at position 513.

The unit test of the search compares every report word with the model, bit for
bit. It also counts the decisions on each bearing in every scan, which must be
one, and checks that no cell reports a bearing twice. One of its cases places
sources at bearings 0, 1, 2, 510 and 511, each with a second source elsewhere, so
that a peak finder that judged bearing 1 at both ends of the scan would send
bearing 1 twice and lose the other source.

Power and fit
~~~~~~~~~~~~~

After the scan every reported bearing is read again and passed once more
through the projection, which gives its N, P and s_v. The power in calibrated
LSB^2 per antenna and snapshot is::

    power = W * 2^(scale - 7) / (N n)      with  W = sum_v lambda_v s_v

where W is exact (below 2^51), n = 0 is taken as 1, and 2^-7 collects the 16
of the squares of r, the 8 antennas of the norm and the halving exponent of the format.
For a single source of power sigma^2 per antenna on an ideal manifold of any
amplitude, lambda * 2^scale / n is about 8 sigma^2, s_v is about 16 N, and the
power comes out at sigma^2.

The report gives the power as a 16-bit mantissa with its leading one at bit 15
and an 8-bit exponent, power = pman * 2^(pexp - 142). The block forms it from
the leading 24 bits of W and of D = N n::

    W = Wt * 2^(eW - 23),  D = Dt * 2^(eD - 23)     (eW, eD: leading-one positions)
    q = floor(Wt * 2^16 / Dt)                       (2^15 <= q < 2^17)
    if q >= 2^16:  pman = q >> 1, k = 15
    else:          pman = q,      k = 16
    pexp = 135 - k + eW - eD + scale

A value with fewer than 24 bits is shifted up, not rounded. Over every input
pexp lies between 14 and 233, so it needs no clip. W = 0 gives pman = 0 and
pexp = 0.

The fit is floor(65536 * P / (16 N)) = floor(4096 P / N), clipped to 65535.
The clip applies exactly when P >> 4 >= N. The fit and the power are computed
from the exact P and N of the second reading, not from the truncated operands of
the peak finder.

Both divisions run on one restoring divider of 17 steps, with a 25-bit
remainder. D is formed first, over 24 cycles, one bit of n a cycle. W follows
over 72 cycles, with the three terms of one bit of the eigenvalues in three
cycles. The 52-bit product register shifts right past a fixed addend (N, or s_v),
so the adder is only 28 bits wide, and W stays below 2^51. Each product is then
shifted left, by eight bits or one a cycle, until its leading one reaches the
top, which gives its leading 24 bits and the position of its leading one. A
report takes about 165 cycles from its second reading to its word.

Report word
~~~~~~~~~~~

The word is offered from the registers that hold its fields, which stay
unchanged until it is taken.

=========  =====  =======================================================
Bits       Field  Value
=========  =====  =======================================================
[63:57]    cell   cell index of the subspace
[56:48]    bear   bearing index
[47:46]    nsrc   source count S
[45:44]    rank   0 for the largest ratio, then 1 and 2
[43:40]    sweep  sweeps of the subspace
[39:32]    pexp   power exponent
[31:16]    pman   power mantissa
[15:0]     fit    fit ratio
=========  =====  =======================================================

Manifold access
~~~~~~~~~~~~~~~

Every pin of both manifold macros is driven straight from a register: the two
enables, the two write strobes and the address in the search, and the write
data in the register core, which holds the word from the MAN_DATA_HI write
until it is done. Each access is therefore decided a cycle before it reaches the
banks.

The search reads both banks at the same address. A scan read is decided at
phase 7 of a window (or in the cycle that takes the subspace, for position 0)
and reaches the banks at phase 0, so the scan's timing is that of a read made
at phase 0. A second reading is decided in REREAD, reaches the banks in the
first POWER cycle and is captured a cycle later.

A manifold write from the register core goes to bank A or B by bit 9 of its
address. It is decided in a cycle in which the search decides no read, and
reaches its bank in the next cycle, the cycle of the manifold_write_done pulse.
The register core drops its request in the cycle after that pulse, and the
search decides no second write while the pulse is out.

No bank is accessed in the cycle after an access to it. The rule was made for
release 1.5's 6.510 ns cycle, which a 512x64 access does not fit. Its data
leaves 6.48 ns after its clock at the slow corner by the datasheet, 6.83 ns with
the late derate, and its Liberty has no arc from one access to the next. At
8.138 ns an access fits in a cycle, but the search keeps the rule, so that its
RTL stays release 1.5's and the gap check in both manifold wrappers stays on.
The schedule keeps the rule as follows, with every decision made from registers:

- No read or write is decided while either bank holds an access. This covers
  two writes, a write and a second reading in either order, and a read after a
  scan read.
- No write is decided at phase 6 of a scan window, where its access would sit
  right before the read of phase 0. A scan read is the one access that is never
  delayed, and no write can be in the banks when it is decided.
- subspace_ready is low while a write is in the banks, because taking the
  subspace decides the read of position 0.
- A second reading waits in REREAD until the banks are free, so REREAD lasts
  one cycle, or two when a write is in the banks.

Scan reads are eight cycles apart, and a write is decided at most in every
third cycle (a request, its pulse, and the cycle in which the request falls),
so the waits are at most one cycle. The register port has no manifold read.
Two assertions in the search check the rule at both banks in every simulation.

Completion and timing
~~~~~~~~~~~~~~~~~~~~~

busy is high from the cycle after the subspace is taken until cell_finished.
cell_finished pulses for one cycle after the last report word has been taken by
the report output, after the scan when no maximum was found, and in the second
cycle after the take for a source count of 0. finished_cell, finished_sources,
finished_sweeps and finished_cycles change at that pulse. finished_cycles is the
decomposition cycles plus the core cycles from the edge that took the subspace
to the edge that raises cell_finished.

===========================================  ===============
Case, without back-pressure                  Search cycles
===========================================  ===============
source count 0                               1
no maximum                                   4,136
one, two or three report words               about 4,300, 4,470, 4,640
===========================================  ===============

The figures include one cycle for each report word, in which its second
reading is decided in REREAD (Manifold access). For one to three words they
vary from cell to cell, within 30 cycles of the figure in the table, with the
bearings that the search finds. A back-pressured report output or a manifold
write adds to them. The bound of 32,000 cycles a cell for the decomposition and
the search together stays the requirement.

Report output
~~~~~~~~~~~~~

The report output holds the word on offer in its output register and has a
one-word skid register behind it, so it can hold two words. rpt_ready reaches
only two flops: rpt_valid and sent. The output register is loaded only while it
is empty, from the skid register if that holds a word and otherwise from the
search. A word taken on the port therefore leaves rpt_valid low for one cycle,
and the next word is offered in the cycle after that.

Its input ready is the inverse of the skid flag. A word that arrives while the
output register is full is parked in the skid register, and the search holds
its next word until the skid register is free, so a stall of any length loses
nothing and keeps the order. sent pulses in the cycle after each word taken on
the port, and the register core counts those pulses in REPORT_COUNT. A core
reset drops the words held. Two assertions check that neither the word on offer
nor the parked word is replaced before it moves on.
