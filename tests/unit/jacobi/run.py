#!/usr/bin/env python3
"""Run the Jacobi engine in Verilator against model/jacobi.py, word for word."""

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import jacobi  # noqa: E402

SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SOURCES = [
    os.path.join(HERE, "sg13g2_slgcp_1.sv"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
] + [os.path.join(ROOT, "rtl", name + ".sv") for name in (
    "aoa_clock_gate", "aoa_sram_64x64", "aoa_eig_store", "aoa_cordic",
    "aoa_jacobi_matrix", "aoa_jacobi_multiplier", "aoa_jacobi_sort", "aoa_jacobi",
)] + [os.path.join(HERE, "tb_jacobi.sv")]

FULL_SCALE = 2047 * math.sqrt(2)
HALVING_BOUND = 2145387008


def accumulate(snapshots, shift):
    window = []
    for entry in range(jacobi.ENTRIES):
        row, col = jacobi.ENTRY_ROW[entry], jacobi.ENTRY_COL[entry]
        real = imag = 0
        for y in snapshots:
            real += (y[row][0] * y[col][0] + y[row][1] * y[col][1]) >> shift
            imag += (y[row][1] * y[col][0] - y[row][0] * y[col][1]) >> shift
        window.append((real, imag))
    return window


def snapshots(rng, count, amplitudes, noise):
    phases = [[rng.uniform(0, 2 * math.pi) for _ in range(8)] for _ in amplitudes]
    result = []
    for _ in range(count):
        symbols = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in amplitudes]
        y = []
        for k in range(8):
            real = rng.gauss(0, noise)
            imag = rng.gauss(0, noise)
            for amplitude, phase, symbol in zip(amplitudes, phases, symbols):
                c, s = math.cos(phase[k]), math.sin(phase[k])
                real += amplitude * (symbol[0] * c - symbol[1] * s)
                imag += amplitude * (symbol[0] * s + symbol[1] * c)
            y.append((max(-2047, min(2047, round(real))), max(-2047, min(2047, round(imag)))))
        result.append(y)
    return result


def rank_one(amplitudes, phases):
    """Window of one noiseless source at the halving bound."""
    scale = HALVING_BOUND / (FULL_SCALE * FULL_SCALE)
    window = []
    for entry in range(jacobi.ENTRIES):
        row, col = jacobi.ENTRY_ROW[entry], jacobi.ENTRY_COL[entry]
        magnitude = amplitudes[row] * amplitudes[col] * scale
        angle = phases[row] - phases[col]
        imag = 0 if row == col else int(magnitude * math.sin(angle))
        window.append((int(magnitude * math.cos(angle)), imag))
    return window


def build_cases(rng, random_count):
    cases = []

    def add(name, window, count, exponent, sweeps, threshold, source_threshold, skips=0):
        cases.append({"name": name, "window": window, "count": count, "exp": exponent,
                      "sweeps": sweeps, "threshold": threshold,
                      "source_threshold": source_threshold, "skips": skips})

    add("line of sight, full scale", rank_one([FULL_SCALE] * 8, [1.9 * k for k in range(8)]),
        16777215, 23, 10, 0, 64)
    for antenna in range(8):
        amplitudes = [FULL_SCALE if k == antenna else 40.0 for k in range(8)]
        add(f"full scale on antenna {antenna}", rank_one(amplitudes, [0.7 * k for k in range(8)]),
            4096, 4, 8, 0, 64)
    add("sweep limit, threshold 0", accumulate(snapshots(rng, 40, [300, 120], 20), 2),
        40, 2, 10, 0, 64, skips=2)
    add("early stop, large threshold", accumulate(snapshots(rng, 30, [500], 15), 1),
        30, 1, 10, 1 << 30, 64)
    add("early stop, threshold 1000", accumulate(snapshots(rng, 30, [400, 90], 15), 1),
        30, 1, 10, 1000, 64)
    add("empty window", [(0, 0)] * 36, 1, 0, 3, 0, 64)
    add("weak window", accumulate(snapshots(rng, 3, [2], 1), 0), 3, 0, 4, 0, 64)
    for index in range(random_count):
        amplitudes = [rng.choice([20, 150, 700]) for _ in range(rng.randint(0, 3))]
        count = rng.randint(4, 50)
        exponent = rng.randint(0, 6)
        window = accumulate(snapshots(rng, count, amplitudes, rng.choice([2, 10, 60])), exponent)
        threshold = rng.choice([0, 0, 1 << rng.randint(4, 20)])
        add(f"random {index}", window, count, exponent, rng.randint(1, 10), threshold,
            rng.randint(0, 4095), skips=rng.randint(0, 1))
    return cases


def write_stimulus(path, cases, inject):
    with open(path, "w") as out:
        out.write(f"{len(cases)}\n")
        for index, case in enumerate(cases):
            out.write(f"{case['skips']} {case['count']} {case['exp']} {case['sweeps']} "
                      f"{case['threshold']} {case['source_threshold']}\n")
            for entry, (real, imag) in enumerate(case["window"]):
                if inject and index == 0 and entry == 1:
                    real += 1 << 20
                out.write(f"{real} {imag}\n")


def read_results(path, count):
    with open(path) as source:
        lines = source.read().split("\n")
    results = []
    position = 0
    for _ in range(count):
        fields = [int(x) for x in lines[position].split()]
        values = [int(lines[position + 1 + slot]) for slot in range(3)]
        elements = [tuple(int(x) for x in lines[position + 4 + element].split())
                    for element in range(24)]
        position += 28
        results.append({"cell": fields[0], "sources": fields[1], "sweeps": fields[2],
                        "count": fields[3], "scale": fields[4], "cycles": fields[5],
                        "arrival": fields[6], "values": values,
                        "vectors": [elements[v * 8:(v + 1) * 8] for v in range(3)]})
    loads = int(lines[position].split()[1])
    return results, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=12)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "jacobi", "unit"))
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3, 4))
    parser.add_argument("--inject", action="store_true",
                        help="change one input word on the RTL side only")
    parser.add_argument("--late-group", type=int, default=-1,
                        help="send this group of return words one cycle late")
    parser.add_argument("--swapped-group", type=int, default=-1,
                        help="send this group of return words on reversed lanes")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_cases(rng, args.random)
    build = os.path.join(args.build, f"lanes{args.lanes}")
    os.makedirs(build, exist_ok=True)
    stimulus = os.path.join(build, "stimulus.txt")
    results_path = os.path.join(build, "results.txt")
    write_stimulus(stimulus, cases, args.inject)
    if os.path.exists(results_path):
        os.remove(results_path)

    binary = os.path.join(build, "obj", "Vtb_jacobi")
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--top-module", "tb_jacobi",
                    f"-GNUM_LANES={args.lanes}", "-Mdir", os.path.join(build, "obj"),
                    "-o", "Vtb_jacobi"] + SOURCES,
                   check=True, stdout=subprocess.DEVNULL)
    simulation = subprocess.run([binary, f"+stimulus={stimulus}", f"+results={results_path}",
                                 f"+late_group={args.late_group}",
                                 f"+swapped_group={args.swapped_group}"])
    if simulation.returncode != 0:
        print(f"simulation stopped with exit code {simulation.returncode}")
        print("0 passed, 1 failed")
        return 1

    results, loads = read_results(results_path, len(cases))
    passed = failed = 0
    expected_cell = 0
    for case, got in zip(cases, results):
        expected_cell = (expected_cell + case["skips"]) % 128
        want = jacobi.decompose(case["window"], case["count"], case["exp"], case["sweeps"],
                                case["threshold"], case["source_threshold"],
                                arrival=got["arrival"])
        misses = []
        for key in ("sources", "sweeps", "count", "scale", "cycles", "values", "vectors"):
            if got[key] != want[key]:
                misses.append(key)
        if got["cell"] != expected_cell:
            misses.append("cell")
        expected_cell = (expected_cell + 1) % 128
        rotations = want["sweeps"] * len(jacobi.PIVOTS)
        print(f"{case['name']:32s} lanes {args.lanes} sweeps {got['sweeps']:2d}/{case['sweeps']:2d} "
              f"sources {got['sources']} "
              f"scale {got['scale']:3d} cycles {got['cycles']:5d} "
              f"({rotations} rotations) {'ok' if not misses else 'MISS ' + ','.join(misses)}")
        if misses:
            failed += 1
        else:
            passed += 1
    if loads != len(cases):
        print(f"cell_loaded pulsed {loads} times for {len(cases)} loads")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
