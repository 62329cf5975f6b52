"""Bit-exact transaction model of calibration and covariance accumulation, with (I, Q) int pairs."""

ANTENNAS = 8
ENTRIES = 36
CELLS = 128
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

# Entries of each bank in word order: four 1024x64 banks of 8 words a cell and one
# 512x64 bank of 4, which keeps the nine-cycle pattern of the 512x64 banks before it.
BANK_ENTRIES = (
    (3, 6, 12, 15, 21, 24, 30, 33),
    (1, 4, 10, 13, 19, 22, 28, 31),
    (2, 7, 14, 17, 20, 25, 32, 35),
    (5, 8, 11, 16, 23, 26, 29, 34),
    (0, 9, 18, 27),
)
BANK_DEPTHS = (1024, 1024, 1024, 1024, 512)
BANKS = len(BANK_ENTRIES)

NUM_LANES = 1
FRAME = ENTRIES // NUM_LANES
WRITE_DELAY = 4
LOADER_GAP = 2
BANK_LAG = 1

# Read gaps that corrupt the first entry. At 2 and 4 the second read falls on the
# first entry's loader slot or write. At 1 it reloads the read register before the
# high half is formed and the low write half before the write.
READ_GAPS_BARRED = (1, 2, 4)


class ScheduleError(Exception):
    pass


def check_lanes(num_lanes):
    if num_lanes != NUM_LANES:
        raise ValueError(f"NUM_LANES = {num_lanes}: a 1024x64 bank takes 24 accesses a frame, "
                         f"more than an 18- or 12-cycle frame holds, so only NUM_LANES = 1 is built")


def frame_length(num_lanes=NUM_LANES):
    check_lanes(num_lanes)
    return FRAME


def bank_of(entry, bank_entries=BANK_ENTRIES):
    for bank, entries in enumerate(bank_entries):
        if entry in entries:
            return bank
    raise ValueError(f"entry {entry} is in no bank")


def word_of(cell, entry, bank_entries=BANK_ENTRIES):
    """Macro address: {cell, word} with the entry's rank in its bank as the word."""
    entries = bank_entries[bank_of(entry, bank_entries)]
    return len(entries) * cell + entries.index(entry)


def read_cycle(entry):
    """Bank frame cycle of the snapshot read, one entry a cycle."""
    return entry


def bank_slots(num_lanes=NUM_LANES, bank_entries=BANK_ENTRIES, bank_depths=BANK_DEPTHS):
    """Per bank, the frame cycles (mod S) of snapshot reads, loader reads and writes.

    Raises ScheduleError if the map leaves an entry out or a bank too small, if two
    accesses of one bank share a cycle, if two reads of one bank are 1, 2 or 4 cycles
    apart, or if a 512x64 bank is accessed in consecutive cycles.
    """
    check_lanes(num_lanes)
    placed = sorted(e for entries in bank_entries for e in entries)
    if placed != list(range(ENTRIES)):
        raise ScheduleError(f"the map does not hold every entry once: {placed}")
    slots = []
    for bank, (entries, depth) in enumerate(zip(bank_entries, bank_depths)):
        if len(entries) * CELLS > depth:
            raise ScheduleError(f"bank {bank}: {len(entries)} words a cell do not fit {depth} words")
        reads = [read_cycle(e) % FRAME for e in entries]
        loads = [(r + LOADER_GAP) % FRAME for r in reads]
        writes = [(r + WRITE_DELAY) % FRAME for r in reads]
        every = reads + loads + writes
        for cycle in every:
            if every.count(cycle) > 1:
                raise ScheduleError(f"bank {bank}: two accesses in cycle {cycle}")
        for first in reads:
            for second in reads:
                gap = (second - first) % FRAME
                if gap in READ_GAPS_BARRED:
                    raise ScheduleError(f"bank {bank}: reads in cycles {first} and {second}, "
                                        f"{gap} apart, corrupt the first entry's sum")
        if depth == 512:
            for cycle in every:
                if (cycle + 1) % FRAME in every:
                    raise ScheduleError(f"512x64 bank {bank} accessed in consecutive cycles "
                                        f"{cycle} and {(cycle + 1) % FRAME}")
        slots.append({"reads": reads, "loads": loads, "writes": writes})
    return slots


# post-reset clear, in cycles from the release of the internal reset
# A clear count reaches the macro pins two cycles later. clear_busy falls at
# CLEAR_END and the frame counter starts in the next cycle, while the last clear
# writes are still going.
CLEAR_COUNTS = 1024
CLEAR_LAG = 2
CLEAR_END = 1011
FRAME_START = CLEAR_END + 1
TABLE_WORDS = 256
TABLE_LAG = 1


def clear_writes(depth):
    """(cycle, address) of a bank's clear writes: every count on a 1024x64 bank, even counts on a 512x64."""
    step = CLEAR_COUNTS // depth
    return [(CLEAR_LAG + count, count // step) for count in range(0, CLEAR_COUNTS, step)]


def clear_slots(num_lanes=NUM_LANES, bank_entries=BANK_ENTRIES, bank_depths=BANK_DEPTHS,
                frame_start=FRAME_START):
    """Checks the clear of every bank against its first accesses after it.

    The earliest snapshot access is the bank read of the first snapshot's frame 1,
    the earliest loader or register port access the read in the loader's slot of
    the frame after the first one. Each bank's first access must come after its
    last clear write, on a 512x64 bank at least two cycles after. Returns the last
    clear write and the first access of each bank, and the table's last clear write.
    """
    check_lanes(num_lanes)
    figures = []
    for bank, (entries, depth) in enumerate(zip(bank_entries, bank_depths)):
        writes = clear_writes(depth)
        if sorted(address for _, address in writes) != list(range(depth)):
            raise ScheduleError(f"bank {bank}: the clear does not write every word once")
        spacing = 2 if depth == 512 else 1
        if any(later[0] - earlier[0] < spacing for earlier, later in zip(writes, writes[1:])):
            raise ScheduleError(f"bank {bank}: clear writes closer than {spacing} cycles")
        first_read = min(read_cycle(e) for e in entries)
        snapshot = frame_start + 2 * FRAME + BANK_LAG + first_read
        loader = frame_start + FRAME + BANK_LAG + LOADER_GAP + first_read
        first = min(snapshot, loader)
        last = writes[-1][0]
        if first < last + spacing:
            raise ScheduleError(f"bank {bank}: access in cycle {first} before or too close to "
                                f"the last clear write in cycle {last}")
        figures.append({"bank": bank, "last_clear": last, "first_access": first})
    table_last = TABLE_LAG + TABLE_WORDS - 1
    if table_last >= frame_start:
        raise ScheduleError(f"table clear ends in cycle {table_last}, after the frame start")
    return {"banks": figures, "table_last_clear": table_last, "frame_start": frame_start}


class Window:
    def __init__(self):
        self.acc = [(0, 0)] * ENTRIES
        self.count = 0
        self.exp = 0


class Accumulator:
    def __init__(self, num_lanes=NUM_LANES):
        check_lanes(num_lanes)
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
    bank_slots()
    clear = clear_slots()
    for bank in clear["banks"]:
        print(f"bank {bank['bank']}: last clear write in cycle {bank['last_clear']}, "
              f"first access in cycle {bank['first_access']}")
    model = Accumulator()
    raw = [(511, -512)] * ANTENNAS
    assert model.calibrate(raw) == [(511, -512)] * ANTENNAS
    print("bank map, schedule, clear and identity calibration check out")
