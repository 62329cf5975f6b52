"""Transaction model of the whole block: registers, windows, Jacobi engine and search."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import accumulate  # noqa: E402
import jacobi  # noqa: E402
import search  # noqa: E402

CELLS = accumulate.CELLS
BEARINGS = search.BEARINGS
COUNT_MAX = accumulate.COUNT_MAX
MIN_COUNT_MAX = 1 << 23

# register addresses that change what the model computes
CTRL = 0x003
MIN_COUNT = 0x004
SWEEPS = 0x005
OFF_THRESHOLD = 0x006
SRC_THRESHOLD = 0x007
CAL_REFERENCE = 0x008
CAL_SHIFT = 0x009
CAL_COEF = 0x010

# CTRL fields
CTRL_ENABLE = 0x1
CTRL_MANIFOLD_VALID = 0x2
CTRL_CAL_HOLD = 0x4
CTRL_FIELDS = CTRL_ENABLE | CTRL_MANIFOLD_VALID | CTRL_CAL_HOLD


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class BlockModel:
    """Registers as stored, and the transactions that the block sees in the order it
    takes them. A round loads every cell whose count reaches MIN_COUNT."""

    def __init__(self, num_lanes=1):
        self.num_lanes = num_lanes
        self.reset()
        self.manifold_a = [0] * BEARINGS
        self.manifold_b = [0] * BEARINGS

    def reset(self):
        self.accumulator = accumulate.Accumulator(self.num_lanes)
        self.ctrl = 0
        self.min_count = 1
        self.sweeps = 8
        self.off_threshold = 0
        self.source_threshold = 64
        self.reference = 0
        self.shift = 12
        self.cells_loaded = 0

    # registers, with the clamps of the interface page
    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = value & CTRL_FIELDS
            self.accumulator.set_hold(self.ctrl & CTRL_CAL_HOLD)
        elif address == MIN_COUNT:
            self.min_count = min(max(value & COUNT_MAX, 1), MIN_COUNT_MAX)
        elif address == SWEEPS:
            self.sweeps = min(max(value & 0xF, 1), 10)
        elif address == OFF_THRESHOLD:
            self.off_threshold = value
        elif address == SRC_THRESHOLD:
            self.source_threshold = value & 0xFFF
        elif address == CAL_REFERENCE:
            self.reference = value & 0x0FFF0FFF
            self.accumulator.set_reference((signed(value, 12), signed(value >> 16, 12)))
        elif address == CAL_SHIFT:
            self.shift = value & 0x1F
            self.accumulator.set_shift(self.shift)
        elif CAL_COEF <= address < CAL_COEF + 8:
            self.accumulator.write_coefficient(address - CAL_COEF, value)
        else:
            raise ValueError("register 0x%03x has no effect on the model" % address)

    def read_register(self, address):
        """A read of a register that the model holds, reserved bits as 0."""
        if address == CTRL:
            return self.ctrl
        if address == MIN_COUNT:
            return self.min_count
        if address == SWEEPS:
            return self.sweeps
        if address == OFF_THRESHOLD:
            return self.off_threshold
        if address == SRC_THRESHOLD:
            return self.source_threshold
        if address == CAL_REFERENCE:
            return self.reference
        if address == CAL_SHIFT:
            return self.shift
        if CAL_COEF <= address < CAL_COEF + 8:
            return self.coefficient_word(address - CAL_COEF)
        raise ValueError("register 0x%03x is not held by the model" % address)

    @property
    def cal_hold(self):
        return bool(self.ctrl & CTRL_CAL_HOLD)

    def coefficient_word(self, k):
        return self.accumulator.coefficient_word(k)

    def load_manifold(self, words):
        """words: 1024 words, bank A (antennas 0 to 3) first, then bank B."""
        assert len(words) == 2 * BEARINGS
        self.manifold_a = list(words[:BEARINGS])
        self.manifold_b = list(words[BEARINGS:])

    # snapshots
    def snapshot(self, pilot, cell, data):
        raw = accumulate.unpack_snapshot(data)
        if pilot:
            self.accumulator.pilot(raw)
        else:
            self.accumulator.add(cell, raw)

    def window(self, cell):
        return self.accumulator.window(cell)

    def table_word(self, cell):
        return self.accumulator.table_word(cell)

    # engine
    def decompose(self, loaded):
        acc36, count, exponent = loaded
        return jacobi.decompose(acc36, count, exponent, self.sweeps, self.off_threshold,
                                self.source_threshold)

    def process_cell(self, cell):
        """Report words of one cell, or None when its count is under MIN_COUNT."""
        loaded = self.accumulator.handover(cell, self.min_count)
        if loaded is None:
            return None
        self.cells_loaded += 1
        subspace = self.decompose(loaded)
        return search.search(cell, subspace, self.manifold_a, self.manifold_b)

    def words_of_window(self, cell, loaded):
        """Report words of a given window, leaving the model's own windows alone."""
        subspace = self.decompose(loaded)
        return search.search(cell, subspace, self.manifold_a, self.manifold_b)

    def run_round(self):
        """Loads every cell that qualifies; returns {cell: words}."""
        results = {}
        for cell in range(CELLS):
            words = self.process_cell(cell)
            if words is not None:
                results[cell] = words
        return results


def decode(word):
    return search.decode(word)
