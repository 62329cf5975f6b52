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
snapshot at once. Two complex multipliers then work through the antennas in
pairs, one pair a cycle. Each pass is three register stages: the operands, the
four real products of each multiplier, and the result.

====  ====================================================  ====================================
Step  Operands (cycle 1 + k or 5 + k of frame 0)            Result
====  ====================================================  ====================================
1-4   c and x of antennas 2k and 2k + 1                     y, at the end of cycle 3 + k
5-8   e and conj(x) of antennas 2k and 2k + 1 (pilot only)  c updated, at the end of cycle 7 + k
====  ====================================================  ====================================

Here k is the pair (0 to 3), so antennas 0 and 1 are done first. The pilot pass
starts right after the calibration pass. Its operand e_k = r - y_k needs y_k,
which is ready two cycles before it is used. A snapshot that is not a pilot stops
after step 4.

The same multipliers serve both passes. For the pilot pass, x_q is negated at the
operand register, so that the product e_k * conj(x_k) takes the same form as c_k *
x_k and the two passes share the adders that combine the real products. Only the
last step differs. Calibration adds 2^13, shifts right by 14 and clips to
+-2047. The pilot update shifts right by CAL_SHIFT, adds the coefficient and
clips to 16 bits.

The calibrated samples of a snapshot sit in a staging register until the end of
cycle 0 of the snapshot's frame 1, when they move to the hold register that feeds
the lanes. The lanes read the hold register for the whole of frame 1, while the
next snapshot is calibrated into the staging register. A pilot snapshot writes the
staging register too but is never moved to the lanes.

Coefficients
~~~~~~~~~~~~

The eight coefficients are registers of 16-bit I and Q, reset to 16384 + 0j.
They are grouped in pairs behind clock gates. A pair is loaded by the pilot update
of its two antennas or by a host write to either of them. If both come in the same
cycle, the host's coefficient takes the written value and the other one of the pair
takes the pilot's value. The register core reads the coefficients through a plain
8-to-1 multiplexer (coef_read_index, coef_rdata with I in [15:0] and Q in [31:16]).

A pilot's update of coefficient k lands at the end of cycle 7 + k div 2. The next
snapshot starts at least S = 12 cycles later and reads coefficient k in cycle
1 + k div 2 of its own frame, so it always sees the update. A host write that the
register core issues in cycle w is seen by every snapshot whose frame starts after
w - 1 - k div 2.

Widths
~~~~~~

The table gives the range of each value and the width that holds it. Raw samples
lie in [-512, 511] and coefficients in [-32768, 32767].

==============================  =====================  ======  ==========================
Value                           Largest magnitude      Bits    Note
==============================  =====================  ======  ==========================
raw x_k (I, Q)                  512                    10
negated x_q in the pilot pass   512                    11      -(-512) = 512
real product                    32768 * 512 = 2^24     26, 27  27 with the 11-bit operand
t = c * x, per component        2 * 2^24 = 2^25        27
(t + 2^13) >> 14                2048                   13      before clipping
y_k                             2047                   12      symmetric clip
reference r                     2048                   12      CAL_REFERENCE
e_k = r - y_k                   4095                   13
e_k * conj(x_k), per component  2 * 4095 * 512 < 2^22  27      same adder as t
c_k + (d >> CAL_SHIFT)          2^15 + 2^22            27      before clipping
c_k                             32768                  16
==============================  =====================  ======  ==========================

The symmetric clip of y_k keeps every lane product y_i * conj(y_j) below 2^23 per
component (2 * 2047^2 = 8,380,418), so that a product fits 24 bits and the
accumulators' halving bound holds.
