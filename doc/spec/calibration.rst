Calibration datapath
--------------------

Calibration turns the eight raw samples of a snapshot (10-bit I and Q) into the
12-bit calibrated samples that the lanes multiply. The equations and the rounding
are on the interface page. Here we describe how the hardware computes them and
why the widths are enough.

Operation
~~~~~~~~~

When the sequencer takes a snapshot in cycle 0 of its frame, the raw samples are
copied into a 160-bit register, so the input register can accept the next
snapshot at once. A single complex multiplier then works through the antennas,
one product a cycle, and does all sixteen products of a pilot snapshot (eight
calibrations, then eight coefficient updates) within the 36-cycle frame of the
block's one lane. The unit's RTL still takes a lane count and would use two
multipliers on pairs of antennas at three lanes, where the frame is 12 cycles,
but the block is built at one lane only (Accumulation schedule, One lane only),
so that form is neither built nor simulated.

Each complex product uses three real multipliers. With (a + jb) the coefficient
or the error and (u + jv) the raw sample or its conjugate, we form

::

    k1 = u (a + b)      k2 = a (v - u)      k3 = b (u + v)
    real = k1 - k3      imaginary = k1 + k2

which is exact in integers, so the result is the same as with four multipliers.
For the pilot product e_k * conj(x_k) the hardware feeds -e_i into k2 and uses
x_i + x_q there. Both x sums then stay within 11 bits (with v = -x_q directly,
v - u could reach 1024).

A product passes four register stages:

1. operands: the selected coefficient or error, the raw sample and the pre-added
   sums;
2. the three real products;
3. the combined real and imaginary parts, shifted right by 13 for a calibration
   or by CAL_SHIFT for a pilot update;
4. one adder per component. Calibration adds 1, drops one bit and clips to
   +-2047, because (t + 2^13) >> 14 equals ((t >> 13) + 1) >> 1. The pilot update
   adds the coefficient and clips to 16 bits.

The result is written at the end of stage 4 into the staging register of the
antenna or into its coefficient. The table gives the cycles of frame 0 for
antenna k.

=================================  =================
Step                               Cycle
=================================  =================
calibration operands               1 + k
calibrated sample y_k written      end of 4 + k
pilot operands                     9 + k
coefficient c_k written            end of 12 + k
=================================  =================

The pilot operand e_k = r - y_k needs y_k, which is written several cycles
before it is used. A snapshot that is not a pilot stops after its calibration
operands.

The operand selects are registers, so no select is decoded in the cycle that
uses it. A pass counter picks the antenna, and two flags mark the calibration
passes and the pilot passes. The flags are never set together, which an
assertion checks. The counter restarts at every take and wraps to 0 after the
last pass, because the number of passes is a power of two.

The coefficients are read through one multiplexer. A calibration reads c_k when
its operands are selected, and a pilot update reads it in its third stage and
carries it to the fourth. In no cycle do both happen, and an assertion in the
RTL checks this. The multiplexer therefore follows the pass counter while the
calibration flag is set and the third stage's antenna otherwise. The third stage also chooses the addend of the fourth, the
coefficient for a pilot update and 1 for a calibration, so the fourth stage's
adder has no select in front of it.

The calibrated samples of a snapshot sit in the staging register until the end
of the last cycle of its frame 0, when they move to the hold register that
feeds the lanes. The lanes read the hold register for the whole of frame 1,
while the next snapshot is calibrated into the staging register. A pilot
snapshot writes the staging register too but is never moved to the lanes.

Coefficients
~~~~~~~~~~~~

The eight coefficients are registers of 16-bit I and Q, reset to 16384 + 0j,
each behind its own clock gate. A coefficient is loaded by the pilot update of
its antenna or by a host write. If both come in the same cycle, the host's value
is kept. The register core reads the coefficients through a plain 8-to-1
multiplexer (coef_read_index, coef_rdata with I in [15:0] and Q in [31:16]).

A pilot's update of c_k lands at the end of cycle 12 + k of its frame 0, so the
last one (c_7) is written by the end of cycle 19. The next snapshot reads c_k in
cycle 1 + k of its own frame, which is cycle 37 + k of the pilot's frame at the
earliest, after the update.

A host write that the register core issues in cycle w is seen by every snapshot
whose frame starts after w - 1 - k. A pilot's update of c_k is computed from the
value that calibrated y_k. If the host writes c_k in the cycle of that
calibration read or later, up to the update, the host's value is kept and the
pilot's update of c_k is dropped. One flag per coefficient (host_written) is set
by the host write and cleared by the calibration read, and it closes the
coefficient's gate to the pilot update. The other coefficients take their
updates as usual.

Calibration hold
~~~~~~~~~~~~~~~~

CTRL.cal_hold is a register of the register core, loaded by a CTRL write in the
cycle in which the core starts the access (cycle w) and cleared by a core
reset. The calibration samples it once for each pilot, in the cycle in which the
sequencer takes the pilot (cycle 0 of its frame 0, cycle t). If the bit is 1 in
that cycle, the pilot runs its calibration operands as any snapshot and stops
there, so no pilot operand is formed and no coefficient is written. A CTRL write
in cycle w therefore decides every pilot taken in cycle w + 1 or later, and a
pilot taken in cycle w itself still sees the old value. Because the decision is
made once, at the take, a later change of the bit never splits a pilot's eight
updates.

A held pilot's update slots (cycles 12 + k) write nothing, so a host write of
CAL_COEF k that lands in such a cycle loads c_k as in any other cycle.

Widths
~~~~~~

The table gives the range of each value and the width that holds it. Raw samples
lie in [-512, 511] and coefficients in [-32768, 32767].

==============================  =====================  ======  ==========================
Value                           Largest magnitude      Bits    Note
==============================  =====================  ======  ==========================
raw x_k (I, Q)                  512                    10
x sums (v - u, u + v)           1024                   11      -512 - 512 at most
a + b (calibration)             65536                  17
reference r                     2048                   12      CAL_REFERENCE
e_k = r - y_k                   4095                   13      also -e_i
y_i + y_q                       2048                   13      see below
e_i + e_q (pilot)               6144                   14      held in the 17-bit a + b
k1, k2, k3                      65536 * 512 = 2^25     27
t = c * x, per component        2 * 2^24 = 2^25        27      combined in 27 bits
t >> 13                         4096                   14
e_k * conj(x_k), per component  2 * 4095 * 512 < 2^22  23      its low 23 bits are shifted
stage 4 sum                     2^22 + 2^15            24
y_k                             2047                   12      symmetric clip
c_k                             32768                  16
==============================  =====================  ======  ==========================

The pre-added pilot sum e_i + e_q is the widest of the pilot operands. It is
(r_i + r_q) - (y_i + y_q), and we have

::

    y_i + y_q = (c_i (x_i + x_q) + c_q (x_i - x_q)) / 2^14

before rounding and the clip, which can only make it smaller. The magnitudes of
x_i + x_q and x_i - x_q add up to twice the larger of abs(x_i) and abs(x_q), which
is at most 1024, and neither coefficient part exceeds 2^15 in magnitude, so
y_i + y_q lies within +-2048. The sum e_i + e_q therefore lies in -6144 to +6142
and needs 14 bits. Both ends are reached. With CAL_REFERENCE = 2047 + 2047j,
c = 32767 and x = -512 - 512j we get y = -1024 - 1024j and e_i + e_q = 6142,
and with CAL_REFERENCE = -2048 - 2048j, c = -32768 and the same x we get -6144.
Even the plain case CAL_REFERENCE = 2047 + 2047j, c = 1.0 and x = -256 - 256j
gives e = 2303 + 2303j and a sum of 4606, which would wrap in 13 bits and move the
coefficient the wrong way. The sum is formed in the 17-bit operand register that
holds c_i + c_q for a calibration, so it is exact.

The true value of t fits 27 bits, so forming k1 - k3 and k1 + k2 with
wrap-around at 27 bits gives it exactly. The symmetric clip of y_k keeps every
lane product y_i * conj(y_j) below 2^23 per component (2 * 2047^2 = 8,380,418),
so that a product fits 24 bits and the accumulators' halving bound holds.
