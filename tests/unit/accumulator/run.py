#!/usr/bin/env python3
"""Unit test of aoa_accumulator against model/accumulate.py, with its covariance banks' map and clear."""

import argparse
import os
from collections import Counter
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# The model folder can be swapped (--model DIR) to replay another version of the rules.
MODEL = ROOT / "model"
if "--model" in sys.argv:
    MODEL = Path(sys.argv[sys.argv.index("--model") + 1]).resolve()
sys.path.insert(0, str(MODEL))

import accumulate  # noqa: E402

RTL = [
    "aoa_pkg.sv",
    "aoa_clock_gate.sv",
    "aoa_sram_1024x64.sv",
    "aoa_sram_512x64.sv",
    "aoa_sram_256x32.sv",
    "aoa_snap_in.sv",
    "aoa_calib.sv",
    "aoa_mac_lane.sv",
    "aoa_cov_bank.sv",
    "aoa_cov_sched.sv",
    "aoa_accumulator.sv",
]

END = 0xFFFFFFFF
AT = 1 << 31

# The accumulator is built at one lane only.
LANES = 1

LAST_CYCLE_OFFERS = 12
LAST_CYCLE_LEAD = 0

NOISE_CELL = 44
NOISE_SNAPSHOTS = 2900
NOISE_SIGMA = 2.0
NOISE_LIMIT = 0.05
SATURATED_CELL = 45
SATURATED_START = (1 << 24) - 16
SATURATED_EXP = 16
SATURATED_SNAPSHOTS = 70
MEAN_LIMIT = 0.01

# Covariance banks: each bank's entries in the order of their words. Banks 0 to 3 are
# 1024x64 with 8 words a cell, bank 4 is 512x64 with 4.
BANK_ENTRIES = {
    0: [3, 6, 12, 15, 21, 24, 30, 33],
    1: [1, 4, 10, 13, 19, 22, 28, 31],
    2: [2, 7, 14, 17, 20, 25, 32, 35],
    3: [5, 8, 11, 16, 23, 26, 29, 34],
    4: [0, 9, 18, 27],
}
BANK_WORDS = {bank: 1024 if len(entries) == 8 else 512 for bank, entries in BANK_ENTRIES.items()}
PLACE = {entry: (bank, word) for bank, entries in BANK_ENTRIES.items() for word, entry in enumerate(entries)}
SHALLOW_BANK = 4

# Macro access cycles, counted from cycle 0 of a snapshot's frame 0 (read and write of
# entry e) or of the loader's readout frame, and from a register port read's done pulse.
SNAPSHOT_READ = 37
SNAPSHOT_WRITE = 41
READOUT_READ = 3
HOST_READ_BEFORE_DONE = 3


def bank_address(cell, entry):
    bank, word = PLACE[entry]
    return bank, cell * len(BANK_ENTRIES[bank]) + word


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    files = [
        sram / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        cells / "sg13g2_stdcell.v",
        cells / "sg13g2_udp.v",
    ]
    for path in files:
        if not path.is_file():
            sys.exit(f"kit model not found: {path}")
    return files


def build(work, rtl):
    obj = work / "obj"
    binary = obj / "sim"
    sources = [rtl / name for name in RTL] + [HERE / "tb_accumulator.sv"]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "+define+FUNCTIONAL",
               "--top-module", "tb_accumulator", "-Mdir", str(obj), "-o", "sim"]
    command += [str(path) for path in sources]
    for path in kit_models():
        command += ["-v", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit("verilator build failed")
    return binary


# stimulus

def random_raw(rng, scale=511):
    return [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale))
            for _ in range(accumulate.ANTENNAS)]


def corner_raw(rng):
    choice = rng.choice(["max", "min", "mixed", "zero"])
    if choice == "max":
        return [(511, 511)] * 8
    if choice == "min":
        return [(-512, -512)] * 8
    if choice == "zero":
        return [(0, 0)] * 8
    return [(rng.choice([-512, 511, 0, -1]), rng.choice([-512, 511, 0, 1])) for _ in range(8)]


class Stimulus:
    def __init__(self, frame):
        self.frame = frame
        self.snaps = []
        self.loads = []
        self.events = []
        self.next_at = None

    def snap(self, cell, raw, pilot=False, gap=0):
        if self.next_at is not None:
            gap = AT | self.next_at
            self.next_at = None
        self.snaps.append((gap, int(pilot), cell, accumulate.pack_snapshot(raw)))

    def snap_at(self, time):
        """The next snapshot is offered at this time, counted from the first frame."""
        self.next_at = time

    def load(self, time, cell):
        self.loads.append((time, cell))

    def event(self, time, kind, a=0, b=0):
        self.events.append((time, kind, a, b))

    def write(self, work):
        with open(work / "snaps.hex", "w") as out:
            for gap, pilot, cell, data in self.snaps:
                out.write(f"{(gap << 168) | (pilot << 167) | (cell << 160) | data:050x}\n")
            out.write(f"{END << 168:050x}\n")
        with open(work / "loads.hex", "w") as out:
            for time, cell in sorted(self.loads):
                out.write(f"{(time << 8) | cell:010x}\n")
            out.write(f"{END << 8:010x}\n")
        with open(work / "events.hex", "w") as out:
            events = sorted(self.events, key=lambda item: item[0])
            for time, kind, a, b in events:
                out.write(f"{(time << 56) | (kind << 48) | (a << 32) | (b & 0xFFFFFFFF):022x}\n")
            out.write(f"{(events[-1][0] + 10) << 56 | (0xFF << 48):022x}\n")


def coefficient_read_cycle(k):
    """Frame-0 cycle in which a snapshot's calibration reads c_k."""
    return 1 + k


def pilot_update_cycle(k):
    """Frame-0 cycle at whose end a pilot's update of c_k lands."""
    return 12 + k


def coef_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pilot_cases():
    """Reference, coefficients, raw samples and shift of each extreme pilot."""
    one = [(16384, 0)] * 8
    edges = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767),
             (16384, 0), (-32768, 0), (0, 32767), (32767, 0)]
    corners = [(-512, -512), (511, 511), (-512, 511), (511, -512),
               (-256, -256), (0, -512), (511, 0), (-1, -512)]
    cases = [
        ((2047, 2047), one, [(-256, -256)] * 8, 12),
        ((2047, 2047), one, [(-512, -512)] * 8, 0),
        ((-2048, -2048), one, [(511, 511)] * 8, 0),
        ((2047, 2047), edges, corners, 0),
        ((-2048, -2048), edges, corners, 0),
        ((2047, -2048), edges, list(reversed(corners)), 5),
        ((-2048, 2047), list(reversed(edges)), corners, 31),
        ((2047, 2047), [(32767, 0)] * 8, [(-512, -512)] * 8, 0),
        ((-2048, -2048), [(-32768, 0)] * 8, [(-512, -512)] * 8, 0),
    ]
    return cases


def scenario(seed, halvings):
    rng = random.Random(seed * 10 + LANES)
    frame = accumulate.frame_length(LANES)
    stim = Stimulus(frame)

    # calibration: snap_valid held from reset, so snapshot i starts in frame i + 1
    stim.event(frame, 2, b=(((-300) & 0xFFF) << 12) | 700)
    stim.event(frame, 3, b=6)
    pilots = []
    count = 40
    for index in range(count):
        pilot = index % 3 == 1
        raw = corner_raw(rng) if index % 7 == 3 else random_raw(rng)
        stim.snap(index % 4, raw, pilot=pilot)
        if pilot:
            pilots.append(index)
    for index in (6, 15, 27):
        stim.event((index + 1) * frame, 1, a=index % 8, b=coef_word(rng.randint(8000, 30000), rng.randint(-9000, 9000)))
    # a host write in the same cycle as the pilot update of its coefficient wins
    for target, antenna in ((pilots[4], 5), (pilots[7], 2)):
        stim.event((target + 1) * frame + pilot_update_cycle(antenna), 1, a=antenna, b=coef_word(20000 + antenna, -1234))
    stim.load(20 * frame + 3, 0)
    stim.event((count + 2) * frame, 8)
    for cell in range(4):
        stim.load((count + 3 + cell) * frame, cell)
    time = (count + 3) * frame

    # coefficients back to near 2.0 for large products
    for k in range(8):
        stim.event(time, 1, a=k, b=coef_word(32767 - 3 * k, 40 * k))
        time += frame
    stim.event(time, 3, b=12)
    time += frame

    # back-to-back snapshots of one cell with a load request in every cycle of the frame
    stim.snap_at(time)
    cell = 5
    requests = frame + 4
    for index in range(requests * 3 + 4):
        stim.snap(cell, random_raw(rng))
    for index in range(requests):
        stim.load(time + 3 * frame * index + index % frame + 1, cell)
        if index % 5 == 4:
            stim.event(time + 3 * frame * index, 4, b=rng.choice([2, 3, 4, 5]))
        elif index % 5 == 0:
            stim.event(time + 3 * frame * index, 4, b=1)
    time += 3 * frame * (requests + 2)
    stim.event(time, 4, b=1)

    # one cell driven past several halvings, then loaded
    stim.snap_at(time)
    cell = 9
    for index in range(halvings):
        stim.snap(cell, corner_raw(rng) if index % 5 == 0 else random_raw(rng, 511))
    time += (halvings + 3) * frame
    stim.load(time, cell)
    stim.event(time + 2, 5, a=cell, b=0)
    time += 4 * frame

    # a load that meets a snapshot of its cell after the window has halved once
    stim.snap_at(time)
    cell = 12
    for index in range(300):
        stim.snap(cell, random_raw(rng, 511))
    stim.load(time + 280 * frame + 7, cell)
    time += 306 * frame
    stim.event(time, 6, a=cell)
    stim.load(time + frame, cell)
    time += 4 * frame

    # counts and exponents near their limits, set through the table
    stim.event(time, 7, a=20, b=(14 << 24) | ((1 << 24) - 3))
    stim.event(time, 7, a=21, b=(30 << 24) | ((1 << 24) - 1))
    stim.event(time, 7, a=22, b=(15 << 24) | ((1 << 23) - 2))
    time += 2 * frame
    stim.snap_at(time)
    for index in range(18):
        stim.snap(20 + index % 3, corner_raw(rng) if index % 2 else random_raw(rng))
    time += 22 * frame
    for cell in (20, 21, 22):
        stim.event(time, 6, a=cell)
        time += 2 * frame
    for cell in (20, 21, 22):
        stim.load(time, cell)
        time += 3 * frame

    # noise only, driven past four halvings with unit coefficients so that y = x
    for k in range(8):
        stim.event(time, 1, a=k, b=coef_word(16384, 0))
    time += 2 * frame
    stim.snap_at(time)
    for index in range(NOISE_SNAPSHOTS):
        raw = [(round(rng.gauss(0, NOISE_SIGMA)), round(rng.gauss(0, NOISE_SIGMA))) for _ in range(8)]
        stim.snap(NOISE_CELL, raw)
    time += (NOISE_SNAPSHOTS + 3) * frame
    stim.load(time, NOISE_CELL)
    time += 4 * frame

    # a known window preset near saturation: 256 equal snapshots, then the table
    # word moved to n = 2^24 - 16 and s = 16 with the same mean
    steady = random_raw(rng, 511)
    stim.snap_at(time)
    for index in range(256):
        stim.snap(SATURATED_CELL, steady)
    time += 259 * frame
    stim.event(time, 7, a=SATURATED_CELL, b=(SATURATED_EXP << 24) | SATURATED_START)
    time += 2 * frame
    stim.snap_at(time)
    for index in range(SATURATED_SNAPSHOTS):
        stim.snap(SATURATED_CELL, steady)
    time += (SATURATED_SNAPSHOTS + 6) * frame
    stim.event(time, 6, a=SATURATED_CELL)
    time += 2 * frame
    stim.load(time, SATURATED_CELL)
    time += 4 * frame

    # random traffic on a few cells
    stim.snap_at(time)
    cells = [30, 31, 32, 33]
    start = time
    for index in range(220):
        gap = rng.choice([0, 0, 0, 1, rng.randint(0, 2 * frame)])
        stim.snap(rng.choice(cells), random_raw(rng), pilot=rng.random() < 0.08, gap=gap)
    span = 220 * frame * 2
    moment = start
    while moment < start + span:
        moment += rng.randint(frame, 4 * frame)
        stim.load(moment, rng.choice(cells + [40]))
    for moment in range(start, start + span, 7 * frame):
        choice = rng.random()
        if choice < 0.25:
            stim.event(moment, 4, b=rng.randint(1, 6))
        elif choice < 0.4:
            stim.event(moment, 1, a=rng.randint(0, 7), b=coef_word(rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        elif choice < 0.5:
            stim.event(moment, 2, b=rng.getrandbits(24))
        elif choice < 0.6:
            stim.event(moment, 3, b=rng.randint(8, 20))
        elif choice < 0.8:
            stim.event(moment + rng.randint(0, frame - 1), 5, a=rng.choice([0, 1, 2, 3, 50]), b=rng.randint(0, 35))
        else:
            stim.event(moment + rng.randint(0, frame - 1), 6, a=rng.choice([0, 1, 2, 3, 5, 9, 50, 130, 255]))
    time = start + span + 10 * frame

    # Snapshots offered to the empty register in the last cycle of a frame. The table
    # read at the next frame start then takes the cell from the port, and each cell's
    # partner with bit 5 inverted holds an empty window.
    time = -(-time // frame) * frame
    for index in range(LAST_CYCLE_OFFERS):
        stim.snap_at(time + frame - 1 + LAST_CYCLE_LEAD)
        stim.snap(8 + index % 4, random_raw(rng))
        time += 3 * frame
    stim.event(time, 4, b=1)
    time += frame
    for cell in range(8, 12):
        stim.load(time, cell)
        time += 3 * frame

    # pilots at the extremes of the reference, the raw samples and the coefficients
    for reference, coefficients, raws, shift in pilot_cases():
        stim.event(time, 2, b=((reference[1] & 0xFFF) << 12) | (reference[0] & 0xFFF))
        stim.event(time, 3, b=shift)
        for k in range(8):
            stim.event(time, 1, a=k, b=coef_word(*coefficients[k]))
        time += 2 * frame
        stim.snap_at(time)
        stim.snap(0, raws, pilot=True)
        time += 4 * frame
        stim.event(time, 8)
        time += 2 * frame

    time = hold_section(stim, rng, time)

    # bank image, then quiet read-back
    stim.event(time, 10)
    time += 2
    for address in list(range(0, 40)) + [127, 128, 200, 255]:
        stim.event(time, 6, a=address)
        time += 1
    for cell in (0, 1, 2, 3, 5, 9, 20, 21, 22, 30, 31, 32, 33):
        for entry in rng.sample(range(36), 4) + [0, 35]:
            stim.event(time, 5, a=cell, b=entry)
            time += 1
    stim.event(time, 8)
    return stim


def moving_raw(rng, coefficients, reference, shift):
    """Raw samples of a pilot that moves every coefficient while the loop runs."""
    while True:
        probe = accumulate.Accumulator(LANES)
        for k, word in enumerate(coefficients):
            probe.write_coefficient(k, word)
        probe.set_reference(reference)
        probe.set_shift(shift)
        raw = random_raw(rng, 400)
        probe.pilot(raw)
        if all(probe.coefficient_word(k) != word for k, word in enumerate(coefficients)):
            return raw


def hold_section(stim, rng, time):
    """cal_hold: held pilots among snapshots, host writes across a held pilot's
    update slots, and the hold changed in each cycle around a pilot's start."""
    frame = stim.frame
    reference = (1500, -1200)
    shift = 8
    time = -(-time // frame) * frame
    stim.event(time, 2, b=((reference[1] & 0xFFF) << 12) | (reference[0] & 0xFFF))
    stim.event(time, 3, b=shift)
    stim.event(time, 9, b=1)
    time += frame

    # held pilots between the snapshots of one cell
    stim.snap_at(time)
    for index in range(16):
        stim.snap(50, random_raw(rng), pilot=index % 2 == 0)
    time += 18 * frame
    stim.event(time, 8)
    time += frame

    # c_k written in each cycle from a held pilot's start to past its update slot
    for k in range(8):
        for cycle in range(pilot_update_cycle(k) + 3):
            start = time + frame
            stim.snap_at(start - frame // 2)
            stim.snap(0, random_raw(rng), pilot=True)
            stim.event(start + cycle, 1, a=k, b=coef_word(-20000 + 3001 * k + 97 * cycle, 25000 - 2003 * k - 89 * cycle))
            time = start + 3 * frame
            stim.event(time, 8)
            time += frame

    # the hold set and then cleared in each cycle around a pilot's start
    for new in (1, 0):
        for change in range(-4, 5):
            coefficients = [coef_word(9000 + 1500 * k - 7 * change, -2000 + 700 * k + 13 * change) for k in range(8)]
            stim.event(time, 9, b=1 - new)
            for k in range(8):
                stim.event(time, 1, a=k, b=coefficients[k])
            start = time + 2 * frame
            stim.snap_at(start - frame // 2)
            stim.snap(0, moving_raw(rng, coefficients, reference, shift), pilot=True)
            stim.event(start + change, 9, b=new)
            time = start + 3 * frame
            stim.event(time, 8)
            time += frame
    stim.event(time, 9, b=0)
    return time + frame


# checking

class Checker:
    def __init__(self, inject):
        self.frame = accumulate.frame_length(LANES)
        self.model = accumulate.Accumulator(LANES)
        self.inject = inject
        self.passed = 0
        self.failed = 0
        self.messages = []
        self.shadow = {NOISE_CELL: None, SATURATED_CELL: None}
        self.exact = {NOISE_CELL: None, SATURATED_CELL: None}
        self.noise_bias = None
        self.saturated_error = None
        self.clear_ends = {}
        self.bank_accesses = 0
        self.image_words = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if len(self.messages) < 25:
                self.messages.append(message)

    def start_of(self, cycle):
        """First frame start at or after cycle."""
        offset = cycle - self.first
        frames = max(0, -(-offset // self.frame))
        return self.first + frames * self.frame

    def run(self, log_path):
        lines = [line.split() for line in open(log_path)]
        first = [line for line in lines if line[0] == "F"]
        if not first:
            self.check(False, "the clear never ended")
            return
        self.first = int(first[0][1])
        frame = self.frame
        self.check(1000 <= self.first <= 1024, f"clear took {self.first} cycles")
        for line in lines:
            if line[0] == "E":
                self.check(False, "testbench: " + " ".join(line[1:]))
        self.check(any(line[0] == "D" for line in lines), "the test did not reach its end")

        accepts = [(int(l[1]), int(l[2]), int(l[3]), int(l[4], 16)) for l in lines if l[0] == "A"]
        offers = [int(l[1]) for l in lines if l[0] == "O"]
        pulses = set(int(l[1]) for l in lines if l[0] == "S")
        loads = [(int(l[1]), int(l[2])) for l in lines if l[0] == "L"]
        grants = [(int(l[1]), int(l[2]), int(l[3]), int(l[4])) for l in lines if l[0] == "G"]
        returns = {}
        for l in lines:
            if l[0] == "R":
                returns.setdefault(int(l[1]), []).append((int(l[2]), int(l[3]), int(l[4], 16)))

        # input register timing and throughput
        self.check(len(offers) == len(accepts), f"{len(offers)} offers, {len(accepts)} accepts")
        taken = []
        free_from = self.first + 1
        spacing = []
        for index, (cycle, cell, pilot, data) in enumerate(accepts):
            if index >= len(offers):
                break
            expected = max(offers[index], free_from)
            self.check(cycle == expected, f"snapshot {index} accepted in {cycle}, expected {expected}")
            start = self.start_of(cycle + 1)
            free_from = start + 1
            taken.append((start, cell, pilot, data))
            self.check(cycle + 1 in pulses, f"no snapshot_accepted pulse after {cycle}")
            if index > 1 and offers[index] == accepts[index - 1][0] + 1 and offers[index - 1] == accepts[index - 2][0] + 1:
                spacing.append(cycle - accepts[index - 1][0])
        self.check(len(pulses) == len(accepts), "snapshot_accepted pulse count")
        last_cycle = sum(1 for cycle, *_ in accepts if (cycle - self.first) % frame == frame - 1)
        self.check(last_cycle >= LAST_CYCLE_OFFERS, f"{last_cycle} snapshots accepted in the last cycle of a frame")
        self.check(len(set(start for start, *_ in taken)) == len(taken), "two snapshots in one frame")
        self.check(spacing and all(value == frame for value in spacing),
                   f"held snap_valid gave spacings {sorted(set(spacing))}, expected {frame}")
        self.spacing = spacing

        # transactions in the order they take effect
        actions = []
        for index, (start, cell, pilot, data) in enumerate(taken):
            actions.append((start, 2, "snap", (cell, pilot, data, index)))
        self.check(len(loads) == len(grants), f"{len(loads)} load requests, {len(grants)} grants")
        for index, (cycle, cell) in enumerate(loads):
            boundary = self.start_of(cycle)
            grant = grants[index] if index < len(grants) else None
            actions.append((boundary, 0, "load", (cell, grant, boundary)))
        min_counts = [(-1, 1)] + [(int(l[1]), int(l[2])) for l in lines if l[0] == "M"]
        pilot_starts = [start for start, cell, pilot, data in taken if pilot]
        # a held pilot writes no coefficient, so no host write races it
        holds = sorted((int(l[1]), int(l[2])) for l in lines if l[0] == "H")
        held_starts = [start for start in pilot_starts if ([value for when, value in holds if when <= start] or [0])[-1]]
        snap_starts = {start: pilot for start, cell, pilot, data in taken if start not in held_starts}
        writes_in_held = 0
        for l in lines:
            if l[0] == "W":
                cycle, k, value = int(l[1]), int(l[2]), int(l[3], 16)
                self.check(self.coefficient_write_safe(cycle, k, snap_starts), f"coefficient write in {cycle} races a snapshot")
                if any(start <= cycle <= start + pilot_update_cycle(k) + 2 for start in held_starts):
                    writes_in_held += 1
                actions.append((cycle, 1, "coef", (k, value)))
            elif l[0] == "P":
                cycle = int(l[1])
                self.check((cycle - self.first) % frame == 0, f"setting change in {cycle} is off the frame start")
                actions.append((cycle, 1, l[2], int(l[3], 16) if l[2] == "reference" else int(l[3])))
            elif l[0] == "Z":
                actions.append((int(l[1]), 1, "poke", (int(l[2]), int(l[3], 16))))
            elif l[0] == "H":
                actions.append((int(l[1]), 1, "hold", int(l[2])))
            elif l[0] in ("V", "T", "K", "X"):
                actions.append((int(l[1]), 3, l[0], l))
        requests = {"V": [int(l[1]) for l in lines if l[0] == "Q"], "T": [int(l[1]) for l in lines if l[0] == "U"]}
        request_index = {"V": 0, "T": 0}
        actions.sort(key=lambda item: (item[0], item[1]))

        image = {}
        for l in lines:
            if l[0] == "I":
                image[(int(l[1]), int(l[2]))] = int(l[3], 16)
        touched = set()
        used_returns = set()
        for cycle, _, kind, payload in actions:
            if kind == "snap":
                cell, pilot, data, index = payload
                if not pilot:
                    touched.add(cell)
                raw = accumulate.unpack_snapshot(data)
                if self.inject and index == 30:
                    raw[2] = (raw[2][0] ^ 1, raw[2][1])
                if pilot:
                    self.model.pilot(raw)
                elif cell in (NOISE_CELL, SATURATED_CELL):
                    y = self.model.calibrate(raw)
                    mode = self.model.add(cell, raw)
                    self.follow(cell, y, mode)
                else:
                    self.model.add(cell, raw)
            elif kind == "coef":
                self.model.write_coefficient(*payload)
            elif kind == "hold":
                self.model.set_hold(payload)
            elif kind == "reference":
                self.model.set_reference(payload)
            elif kind == "shift":
                self.model.set_shift(payload)
            elif kind == "poke":
                address, word = payload
                window = self.model.windows[address]
                window.count = word & 0xFFFFFF
                window.exp = (word >> 24) & 31
                if address in self.exact:
                    self.exact[address] = {"sums": [(i * 2.0 ** window.exp, q * 2.0 ** window.exp) for i, q in window.acc],
                                           "count": window.count}
                self.check(self.quiet(address, cycle - 2 * frame, cycle + frame, taken), f"table write to cell {address} not quiet")
            elif kind == "load":
                cell, grant, boundary = payload
                if grant is None:
                    continue
                decision = boundary + 4
                minimum = [value for when, value in min_counts if when <= decision][-1]
                result = self.model.handover(cell, minimum)
                grant_cycle, grant_taken, count, exp = grant
                self.check(grant_cycle == boundary + 5, f"grant in {grant_cycle}, expected {boundary + 5}")
                self.check(grant_taken == (result is not None), f"load of cell {cell} at {boundary}: taken {grant_taken}, model {result is not None}")
                if result is None:
                    _, n, s = self.model.window(cell)
                    self.check((count, exp) == (n, s), f"refused load of cell {cell}: count {count} exp {exp}, model {n} {s}")
                    continue
                acc, n, s = result
                self.check((count, exp) == (n, s), f"load of cell {cell} at {boundary}: count {count} exp {exp}, model {n} {s}")
                seen = set()
                loaded = {}
                for step in range(frame):
                    at = grant_cycle + frame + 1 + step
                    words = returns.get(at, [])
                    used_returns.add(at)
                    self.check(len(words) == 1, f"{len(words)} return words in {at}")
                    for lane, entry, word in words:
                        self.check(entry == step, f"return word in {at} carries entry {entry}, expected {step}")
                        seen.add(entry)
                        loaded[entry] = accumulate.unpack_word(word)
                        self.check(word == accumulate.pack_word(acc[entry]),
                                   f"cell {cell} entry {entry}: {word:016x}, model {accumulate.pack_word(acc[entry]):016x}")
                self.check(len(seen) == 36, f"cell {cell}: {len(seen)} entries returned")
                if cell == NOISE_CELL and len(loaded) == 36:
                    self.check_noise(loaded, count, exp)
                if cell == SATURATED_CELL and len(loaded) == 36:
                    self.check_mean(loaded, count, exp)
                if cell in self.shadow:
                    self.shadow[cell] = None
                    self.exact[cell] = None
            elif kind == "V":
                request = requests["V"][request_index["V"]]
                request_index["V"] += 1
                cell, entry, word = int(payload[2]), int(payload[3]), int(payload[4], 16)
                if entry > 35:
                    self.check(word == 0, "covariance read above entry 35")
                    continue
                self.check(self.quiet(cell, request - 3 * frame, cycle, taken), f"covariance read of busy cell {cell} in {cycle}")
                acc, _, _ = self.model.window(cell)
                self.check(word == accumulate.pack_word(acc[entry]),
                           f"covariance read cell {cell} entry {entry} in {cycle}: {word:016x}, model {accumulate.pack_word(acc[entry]):016x}")
            elif kind == "T":
                request = requests["T"][request_index["T"]]
                request_index["T"] += 1
                address, word = int(payload[2]), int(payload[3], 16)
                if address < 128:
                    self.check(self.quiet(address, request - 3 * frame, cycle, taken)
                               and not self.loaded(address, request - 2 * frame, cycle, actions),
                               f"table read of busy cell {address} in {cycle}")
                self.check(word == self.model.table_word(address),
                           f"table read {address} in {cycle}: {word:08x}, model {self.model.table_word(address):08x}")
            elif kind == "X":
                self.check_image(image, touched, cycle, taken)
            elif kind == "K":
                k, word = int(payload[2]), int(payload[3], 16)
                self.check(not any(cycle - 2 * frame <= start <= cycle for start in pilot_starts), "coefficient read-back during a pilot")
                self.check(word == self.model.coefficient_word(k), f"coefficient {k}: {word:08x}, model {self.model.coefficient_word(k):08x}")
        stray = [at for at in returns if at not in used_returns]
        self.check(not stray, f"return words outside a readout in cycles {stray[:5]}")
        self.check(any(l[0] == "X" for l in lines), "no bank image was taken")
        self.check_banks(lines, taken, loads, grants)
        self.counts = {
            "snapshots": len(taken),
            "pilots": len(pilot_starts),
            "held": len(held_starts),
            "writes_in_held": writes_in_held,
            "loads": len(loads),
            "taken": sum(1 for grant in grants if grant[1]),
            "largest_exp_loaded": max((grant[3] for grant in grants if grant[1]), default=0),
            "reads": len(requests["V"]) + len(requests["T"]),
        }

    def follow(self, cell, y, mode):
        """Double-precision copy of the window under the same halvings, and the plain sum."""
        scale = 2.0 ** -self.model.windows[cell].exp
        products = [accumulate.product(y[i], y[j]) for i, j in accumulate.ENTRY_PAIRS]
        shadow = self.shadow.get(cell)
        if mode == "alone" or shadow is None:
            shadow = [(float(i), float(q)) for i, q in products]
        else:
            keep = 0.5 if mode in ("halve", "saturated") else 1.0
            shadow = [(keep * si + pi * scale, keep * sq + pq * scale) for (si, sq), (pi, pq) in zip(shadow, products)]
        self.shadow[cell] = shadow
        exact = self.exact.get(cell)
        if mode == "alone" or exact is None:
            exact = {"sums": [(0.0, 0.0)] * 36, "count": 0}
        exact["sums"] = [(si + pi, sq + pq) for (si, sq), (pi, pq) in zip(exact["sums"], products)]
        exact["count"] += 1
        self.exact[cell] = exact

    def check_noise(self, loaded, count, exp):
        """Mean off-diagonal error of the loaded sums, per snapshot and in units of 2^s."""
        shadow = self.shadow[NOISE_CELL]
        errors = []
        for entry, (i, j) in enumerate(accumulate.ENTRY_PAIRS):
            if i != j:
                errors.append(loaded[entry][0] - shadow[entry][0])
                errors.append(loaded[entry][1] - shadow[entry][1])
        bias = sum(errors) / len(errors) / count
        self.noise_bias = bias
        self.check(exp >= 4, f"noise window reached only s = {exp}")
        self.check(abs(bias) < NOISE_LIMIT, f"noise window: mean off-diagonal error {bias:+.4f} per snapshot, limit {NOISE_LIMIT}")

    def check_mean(self, loaded, count, exp):
        """The window mean after saturation against the exact mean of every snapshot."""
        exact = self.exact[SATURATED_CELL]
        difference = 0.0
        size = 0.0
        for entry in range(36):
            for part in range(2):
                mean = loaded[entry][part] * 2.0 ** exp / count
                true = exact["sums"][entry][part] / exact["count"]
                difference += (mean - true) ** 2
                size += true ** 2
        error = (difference / size) ** 0.5
        self.saturated_error = error
        self.check(error < MEAN_LIMIT, f"saturated window: mean off by {100 * error:.3g} % (n {count}, s {exp})")

    def check_banks(self, lines, taken, loads, grants):
        """Every macro access of the banks: the clear, then exactly the map's reads and writes."""
        accesses = {bank: [] for bank in BANK_ENTRIES}
        unclear = []
        for l in lines:
            if l[0] == "B":
                cycle, bank, write, read, address, data = int(l[1]), int(l[2]), int(l[3]), int(l[4]), int(l[5]), int(l[6], 16)
                if write + read != 1:
                    unclear.append((cycle, bank))
                accesses[bank].append((cycle, "write" if write else "read", address, data))
        self.check(not unclear, f"bank enabled with both or neither of write and read, first {unclear[:3]}")

        # clear: every word written with 0, a 1024x64 bank in every cycle, the 512x64 bank
        # in every second one, all from the same cycle
        starts = set()
        rest = []
        for bank, seen in accesses.items():
            words = BANK_WORDS[bank]
            step = 2 if bank == SHALLOW_BANK else 1
            clear = seen[:words]
            starts.add(clear[0][0] if clear else None)
            expected = [(clear[0][0] + step * word, "write", word, 0) for word in range(words)] if clear else []
            self.check(clear == expected, f"bank {bank}: the clear is not {words} zero writes {step} cycle(s) apart "
                       f"in address order (first difference at word {next((w for w, (a, b) in enumerate(zip(clear, expected)) if a != b), len(clear))})")
            self.clear_ends[bank] = clear[-1][0] if clear else None
            rest += [(cycle, bank, kind, address) for cycle, kind, address, _ in seen[words:]]
        self.check(len(starts) == 1, f"the banks' clears start in cycles {sorted(starts, key=str)}")
        self.check(not rest or min(rest)[0] > max(self.clear_ends.values()) + 1,
                   "a bank access of another kind within a cycle of the last clear write")

        # the 512x64 macro is never accessed in the cycle after another access
        cycles = [access[0] for access in accesses[SHALLOW_BANK]]
        adjacent = [cycle for earlier, cycle in zip(cycles, cycles[1:]) if cycle - earlier < 2]
        self.check(not adjacent, f"bank {SHALLOW_BANK} accessed in consecutive cycles at {adjacent[:5]}")

        # after the clear: a read and a write of every entry of each snapshot, the loader's
        # readouts and the register port's covariance reads, at the map's bank and word
        expected = []
        for start, cell, pilot, _ in taken:
            if pilot:
                continue
            for entry in range(36):
                bank, address = bank_address(cell, entry)
                expected.append((start + SNAPSHOT_READ + entry, bank, "read", address))
                expected.append((start + SNAPSHOT_WRITE + entry, bank, "write", address))
        for index, (cycle, cell) in enumerate(loads):
            if index < len(grants) and grants[index][1]:
                readout = grants[index][0] - 5 + self.frame
                for entry in range(36):
                    bank, address = bank_address(cell, entry)
                    expected.append((readout + READOUT_READ + entry, bank, "read", address))
        for l in lines:
            if l[0] == "V" and int(l[3]) <= 35:
                bank, address = bank_address(int(l[2]), int(l[3]))
                expected.append((int(l[1]) - HOST_READ_BEFORE_DONE, bank, "read", address))
        missing = Counter(expected) - Counter(rest)
        extra = Counter(rest) - Counter(expected)
        self.bank_accesses = len(rest)
        for access in sorted(expected):
            self.check(access not in missing, f"bank access {access} missing")
        self.check(not extra, f"{sum(extra.values())} bank accesses that the map does not give, first {sorted(extra)[:3]}")

    def check_image(self, image, touched, cycle, taken):
        """The banks' words against the model's windows, and the clear's zeros in untouched cells."""
        self.check(len(image) == sum(BANK_WORDS.values()), f"bank image of {len(image)} words")
        self.check(not any(cycle - 3 * self.frame <= start <= cycle and not pilot for start, _, pilot, _ in taken),
                   f"bank image in {cycle} while a snapshot is accumulated")
        compared = 0
        for cell in range(accumulate.CELLS):
            acc, count, _ = self.model.window(cell)
            if cell in touched and count == 0:
                continue
            for entry in range(36):
                bank, address = bank_address(cell, entry)
                want = accumulate.pack_word(acc[entry]) if cell in touched else 0
                self.check(image.get((bank, address)) == want,
                           f"bank image: cell {cell} entry {entry} in bank {bank} word {address}: "
                           f"{image.get((bank, address), 0):016x}, model {want:016x}")
                compared += 1
        self.image_words = compared

    def quiet(self, cell, low, high, taken):
        return not any(low <= start <= high and c == cell and not pilot for start, c, pilot, _ in taken)

    def loaded(self, cell, low, high, actions):
        return any(kind == "load" and payload[0] == cell and low <= cycle <= high
                   for cycle, _, kind, payload in actions)

    def coefficient_write_safe(self, cycle, k, snap_starts):
        """A write must not land between a snapshot's read of c_k and, for a pilot, its update."""
        for start, pilot in snap_starts.items():
            if pilot:
                last = start + pilot_update_cycle(k) - 1
            else:
                last = start + coefficient_read_cycle(k) - 1
            if start < cycle <= last:
                return False
        return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--halvings", type=int, default=1100)
    parser.add_argument("--inject", action="store_true", help="corrupt one snapshot in the model replay")
    parser.add_argument("--work", default=str(ROOT / "build" / "accum" / "unit"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("--model", default=str(MODEL), help="folder of the reference model")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, Path(args.rtl))
    stim = scenario(args.seed, args.halvings)
    stim.write(work)
    log = work / "log.txt"
    if log.exists():
        log.unlink()
    result = subprocess.run([str(binary), f"+dir={work}"], capture_output=True, text=True)
    checker = Checker(args.inject)
    if result.returncode != 0 or not log.exists():
        checker.check(False, f"simulation failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    else:
        checker.run(log)
    print(f"{getattr(checker, 'counts', {})}; held-valid spacings {sorted(set(getattr(checker, 'spacing', [])))}")
    noise = "not loaded" if checker.noise_bias is None else f"{checker.noise_bias:+.4f} per snapshot"
    mean = "not loaded" if checker.saturated_error is None else f"{100 * checker.saturated_error:.4f} %"
    print(f"noise window bias {noise}; saturated window mean error {mean}")
    print(f"bank accesses after the clear {checker.bank_accesses}; last clear writes {checker.clear_ends}; "
          f"bank image words compared {checker.image_words}")
    checker.check(checker.noise_bias is not None and checker.saturated_error is not None,
                  "the noise or the saturated window was never loaded")
    for message in checker.messages:
        print("  " + message)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
