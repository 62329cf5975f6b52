"""Bit-exact transaction model of calibration and covariance accumulation, with (I, Q) int pairs."""

ANTENNAS = 8
ENTRIES = 36
CELLS = 128
BANKS = 9
ACC_BITS = 32
COUNT_MAX = (1 << 24) - 1
COUNT_HALVED = (COUNT_MAX >> 1) + 1
CAL_LIMIT = 2047
COEF_ONE = 16384


def entry_pairs():
    pairs = []
    for row in range(ANTENNAS):
        for col in range(row, ANTENNAS):
            pairs.append((row, col))
    return pairs


ENTRY_PAIRS = entry_pairs()


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed_field(word, low, bits):
    return wrap(word >> low, bits)


def unpack_snapshot(snap_data):
    """Raw samples of a 160-bit snapshot word, I in the low 10 bits of each antenna."""
    raw = []
    for k in range(ANTENNAS):
        raw.append((signed_field(snap_data, 20 * k, 10), signed_field(snap_data, 20 * k + 10, 10)))
    return raw


def pack_snapshot(raw):
    word = 0
    for k, (i, q) in enumerate(raw):
        word |= (i & 0x3FF) << (20 * k)
        word |= (q & 0x3FF) << (20 * k + 10)
    return word


def product(a, b):
    """a * conj(b), exact."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def pack_word(acc):
    """Bank and return-bus word: Q in the upper 32 bits, I in the lower."""
    return ((acc[1] & 0xFFFFFFFF) << 32) | (acc[0] & 0xFFFFFFFF)


def unpack_word(word):
    return (wrap(word, 32), wrap(word >> 32, 32))


# schedule

def frame_length(num_lanes):
    return ENTRIES // num_lanes


def write_delay(num_lanes):
    """D, from a bank's read of an entry to its write."""
    return {1: 4, 2: 3, 3: 2}[num_lanes]


def loader_gap(num_lanes):
    """From a bank's read of an entry to the loader's read of it."""
    return 2 if num_lanes == 1 else 1


def bank_lag(num_lanes):
    """From the sequencer's frame cycle of a slot to the bank's read of it."""
    return 1 if num_lanes == 1 else 2


def bank_of(entry):
    return entry % BANKS


def word_of(cell, entry):
    return 4 * cell + entry // BANKS


def read_cycle(entry, num_lanes):
    return entry // num_lanes


def bank_slots(num_lanes):
    """Per bank, the frame cycles (mod S) of snapshot reads, writes and loader reads.

    Raises AssertionError if two accesses of one bank share a cycle, or, at one lane
    (the 153.6 MHz part), if two accesses of one bank fall in adjacent cycles.
    """
    length = frame_length(num_lanes)
    delay = write_delay(num_lanes)
    gap = loader_gap(num_lanes)
    slots = []
    for bank in range(BANKS):
        entries = [e for e in range(ENTRIES) if bank_of(e) == bank]
        reads = [read_cycle(e, num_lanes) % length for e in entries]
        writes = [(read_cycle(e, num_lanes) + delay) % length for e in entries]
        loads = [(read_cycle(e, num_lanes) + gap) % length for e in entries]
        every = reads + writes + loads
        assert len(set(every)) == len(every), (num_lanes, bank, reads, writes, loads)
        if num_lanes == 1:
            for cycle in every:
                assert (cycle + 1) % length not in every, (bank, cycle, sorted(every))
        slots.append({"reads": reads, "writes": writes, "loads": loads})
    return slots


# post-reset clear, in cycles from the release of the internal reset
CLEAR_WORDS = 512
CLEAR_SPACING = 2
FRAME_START = 1012


def clear_slots(num_lanes):
    """Cycles of the clear writes of a bank, checked against the first accesses after it.

    The frame counter starts at FRAME_START, while the last clear writes are still
    going. The earliest snapshot access is the bank read of the first snapshot's frame
    1, the earliest loader or register port access the read of entry 0 in the frame
    after the first frame. Both must come at least two cycles after the last clear
    write.
    """
    length = frame_length(num_lanes)
    writes = [CLEAR_SPACING + CLEAR_SPACING * word for word in range(CLEAR_WORDS)]
    assert all(later - earlier >= 2 for earlier, later in zip(writes, writes[1:]))
    snapshot = FRAME_START + 2 * length + bank_lag(num_lanes)
    loader = FRAME_START + length + bank_lag(num_lanes) + loader_gap(num_lanes)
    assert min(snapshot, loader) >= writes[-1] + 2, (num_lanes, writes[-1], snapshot, loader)
    return writes


class Window:
    def __init__(self):
        self.acc = [(0, 0)] * ENTRIES
        self.count = 0
        self.exp = 0


class Accumulator:
    def __init__(self, num_lanes=2):
        assert num_lanes in (1, 2, 3)
        self.num_lanes = num_lanes
        self.frame = frame_length(num_lanes)
        self.coefficients = [(COEF_ONE, 0)] * ANTENNAS
        self.reference = (0, 0)
        self.shift = 12
        self.hold = False
        self.windows = [Window() for _ in range(CELLS)]

    # calibration

    def write_coefficient(self, k, value):
        """value is an (I, Q) pair or the 32-bit register word."""
        if isinstance(value, int):
            value = (signed_field(value, 0, 16), signed_field(value, 16, 16))
        self.coefficients[k] = (wrap(value[0], 16), wrap(value[1], 16))

    def coefficient_word(self, k):
        i, q = self.coefficients[k]
        return ((q & 0xFFFF) << 16) | (i & 0xFFFF)

    def set_reference(self, reference):
        """reference is an (I, Q) pair or the 24-bit port value, Q in [23:12]."""
        if isinstance(reference, int):
            reference = (signed_field(reference, 0, 12), signed_field(reference, 12, 12))
        self.reference = (wrap(reference[0], 12), wrap(reference[1], 12))

    def set_shift(self, shift):
        self.shift = shift & 31

    def set_hold(self, hold):
        """CTRL.cal_hold as the next pilot samples it at its start."""
        self.hold = bool(hold)

    def calibrate(self, raw):
        y = []
        for (ci, cq), (xi, xq) in zip(self.coefficients, raw):
            ti = ci * xi - cq * xq
            tq = ci * xq + cq * xi
            y.append((saturate((ti + 8192) >> 14, -CAL_LIMIT, CAL_LIMIT),
                      saturate((tq + 8192) >> 14, -CAL_LIMIT, CAL_LIMIT)))
        return y

    def pilot(self, raw):
        y = self.calibrate(raw)
        if self.hold:
            return y
        ri, rq = self.reference
        updated = []
        for (ci, cq), (yi, yq), x in zip(self.coefficients, y, raw):
            di, dq = product((ri - yi, rq - yq), x)
            updated.append((saturate(ci + (di >> self.shift), -32768, 32767),
                            saturate(cq + (dq >> self.shift), -32768, 32767)))
        self.coefficients = updated
        return y

    # accumulation

    def add(self, cell, raw):
        y = self.calibrate(raw)
        window = self.windows[cell]
        n = window.count
        s = window.exp
        if n == 0:
            mode = "alone"
            s = 0
        elif n == COUNT_MAX:
            mode = "saturated"
        elif n >= (256 << s):
            mode = "halve"
        else:
            mode = "add"
        # a saturated window halves its count with its sums and keeps s
        shift = s + 1 if mode == "halve" else s
        acc = []
        for entry, (i, j) in enumerate(ENTRY_PAIRS):
            p = product(y[i], y[j])
            old = window.acc[entry]
            if mode == "alone":
                new = p
            elif mode == "add":
                new = (old[0] + round_shift(p[0], shift), old[1] + round_shift(p[1], shift))
            else:
                new = (round_shift(old[0], 1) + round_shift(p[0], shift),
                       round_shift(old[1], 1) + round_shift(p[1], shift))
            acc.append((wrap(new[0], ACC_BITS), wrap(new[1], ACC_BITS)))
        window.acc = acc
        window.exp = shift
        window.count = COUNT_HALVED if mode == "saturated" else n + 1
        return mode

    def handover(self, cell, min_count):
        """Hands the window over if it holds min_count snapshots or more.

        The accumulators are left in the banks: the next snapshot of the cell
        writes its products over them, because the new window's count is 0.
        """
        window = self.windows[cell]
        if window.count < max(min_count, 1):
            return None
        result = (list(window.acc), window.count, window.exp)
        window.count = 0
        window.exp = 0
        return result

    def window(self, cell):
        window = self.windows[cell]
        return (list(window.acc), window.count, window.exp)

    def table_word(self, address):
        if address >= CELLS:
            return 0
        window = self.windows[address]
        return (window.exp << 24) | window.count

    def cell_bank_words(self, cell):
        """Per entry, (bank, word address, 64-bit word) as the banks hold them."""
        window = self.windows[cell]
        return [(bank_of(e), word_of(cell, e), pack_word(window.acc[e])) for e in range(ENTRIES)]


if __name__ == "__main__":
    for lanes in (1, 2, 3):
        bank_slots(lanes)
        clear_slots(lanes)
    model = Accumulator()
    raw = [(511, -512)] * ANTENNAS
    assert model.calibrate(raw) == [(511, -512)] * ANTENNAS
    print("schedule and identity calibration check out")
