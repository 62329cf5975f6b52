#!/usr/bin/env python3
"""Search unit test: the RTL of the search and report output against the model."""

import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import search  # noqa: E402

BUILD = Path(os.environ.get("SEARCH_BUILD", ROOT / "build" / "search" / "unit"))
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
# another RTL folder can be given, to see the test fail on a faulty search
RTL = Path(os.environ.get("SEARCH_RTL", ROOT / "rtl"))
SOURCES = [
    SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    ROOT / "tb/models/sg13g2_slgcp_1.v",
    RTL / "aoa_clock_gate.sv",
    RTL / "aoa_sram_512x64.sv",
    RTL / "aoa_music_peaks.sv",
    RTL / "aoa_music_power.sv",
    RTL / "aoa_music.sv",
    RTL / "aoa_rpt_out.sv",
    ROOT / "tests/unit/search/search_tb.sv",
]


# manifolds

def pack(antennas):
    words = [0, 0]
    for k, (i, q) in enumerate(antennas):
        words[k // 4] |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * (k % 4))
    return words


def steering(bearing, spacing=0.5):
    angle = 2 * math.pi * bearing / search.BEARINGS
    return [(math.cos(2 * math.pi * spacing * k * math.sin(angle) + 0.3 * angle),
             math.sin(2 * math.pi * spacing * k * math.sin(angle) + 0.3 * angle)) for k in range(8)]


def manifold_of(kind, rng):
    a, b = [], []
    for bearing in range(search.BEARINGS):
        if kind == "array":
            amplitude = 100
            antennas = [(round(amplitude * x), round(amplitude * y)) for x, y in steering(bearing)]
        elif kind == "weak":
            antennas = [(round(9 * x), round(9 * y)) for x, y in steering(bearing, 0.4)]
        elif kind in ("random", "edges"):
            antennas = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(8)]
        elif kind == "flat":
            antennas = [(50, -20)] * 8
        elif kind == "extreme":
            antennas = [(-128, -128)] * 8 if bearing % 2 else [(127, -128)] * 8
        elif kind == "ties":
            # Every bearing is c times one direction, and the subspace below projects
            # it exactly, so all ratios are 5/12 and only the truncated operands of the
            # peak finder tell the bearings apart.
            scale = rng.randint(1, 63)
            antennas = [(2 * scale, scale)] + [(scale, 0)] * 7
        elif kind == "periodic":
            antennas = [(round(90 * x), round(90 * y)) for x, y in steering(bearing % 64)]
        else:
            raise ValueError(kind)
        word_a, word_b = pack(antennas)
        a.append(word_a)
        b.append(word_b)
    return a, b


# subspaces

def vector_for(bearing, rng, noise):
    return [(max(-32768, min(32767, round(16384 * x / math.sqrt(8)) + rng.randint(-noise, noise))),
             max(-32768, min(32767, round(16384 * y / math.sqrt(8)) + rng.randint(-noise, noise))))
            for x, y in steering(bearing)]


def aimed_vector(word_a, word_b, weight, rng):
    """A unit vector along the manifold vector of one bearing, in Q1.14, times weight."""
    antennas = search.manifold_vector(word_a, word_b)
    length = math.sqrt(sum(i * i + q * q for i, q in antennas))
    return [(round(weight * 16384 * i / length) + rng.randint(-8, 8),
             round(weight * 16384 * q / length) + rng.randint(-8, 8)) for i, q in antennas]


def aimed_subspace(bearings, manifold_a, manifold_b, rng, cell):
    """Signal vectors along the manifold at the given (bearing, weight) pairs."""
    vectors = [aimed_vector(manifold_a[b], manifold_b[b], weight, rng) for b, weight in bearings]
    vectors += [[(0, 0)] * 8] * (3 - len(vectors))
    values = sorted((rng.randrange(1 << 24) for _ in range(3)), reverse=True)
    return {
        "cell": cell,
        "sources": len(bearings),
        "sweeps": rng.randint(1, 10),
        "vectors": vectors,
        "values": values,
        "count": rng.randrange(1, 1 << 24),
        "scale": rng.randint(-64, 63),
        "cycles": rng.randrange(1 << 16),
    }


# Sources on the first and last bearings, where the scan wraps round, each with a
# second source elsewhere. Weights below 1 make that bearing the weaker peak.
EDGE_SOURCES = [
    [(1, 1.0), (200, 1.0)],
    [(1, 1.0), (200, 0.9)],
    [(1, 0.9), (200, 1.0)],
    [(0, 1.0), (300, 1.0)],
    [(0, 0.9), (300, 1.0)],
    [(511, 1.0), (100, 1.0)],
    [(511, 1.0), (100, 0.9)],
    [(1, 1.0), (511, 0.95), (256, 0.9)],
    [(2, 1.0), (510, 1.0)],
    [(1, 0.9)],
]


def subspace_of(kind, rng, cell):
    sources = rng.choice([0, 1, 1, 2, 2, 3, 3, 3])
    if kind in ("array", "periodic", "weak"):
        vectors = [vector_for(rng.randrange(512), rng, rng.choice([0, 50, 2000])) for _ in range(3)]
    elif kind == "ties":
        vectors = [[(4096, 0)] + [(0, 0)] * 7, [(0, 0)] * 8, [(0, 0)] * 8]
        sources = rng.randint(1, 3)
    elif kind == "extreme":
        vectors = [[(-32768, -32768)] * 8 for _ in range(3)]
        sources = 3
    else:
        vectors = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
                   for _ in range(3)]
    values = [rng.choice([0, 1, rng.randrange(1 << 24), (1 << 24) - 1]) for _ in range(3)]
    values.sort(reverse=True)
    return {
        "cell": cell,
        "sources": sources,
        "sweeps": rng.randint(1, 10),
        "vectors": vectors,
        "values": values,
        "count": rng.choice([0, 1, rng.randrange(1 << 24), (1 << 24) - 1]),
        "scale": rng.randint(-64, 63),
        "cycles": rng.randrange(1 << 16),
    }


def write_case(path, manifold_a, manifold_b, subspaces, stall, rewrite):
    lines = [f"{stall} {rewrite} {len(subspaces)}"]
    lines += [f"{word:016x}" for word in manifold_a + manifold_b]
    for s in subspaces:
        lines.append(" ".join(str(x) for x in (s["cell"], s["sources"], s["sweeps"], s["count"],
                                               s["scale"], s["cycles"], *s["values"])))
        lines.append(" ".join(str(x & 0xFFFF) for vector in s["vectors"] for pair in vector for x in pair))
    path.write_text("\n".join(lines) + "\n")


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+FUNCTIONAL", "--top-module", "search_tb", "-Mdir", str(BUILD / "obj"),
               "-o", "search_tb"] + [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("FAIL: the testbench does not build")


def run_case(name, kind, seed, cells, stall, rewrite, corrupt=False):
    rng = random.Random(seed)
    manifold_a, manifold_b = manifold_of(kind, rng)
    if kind == "edges":
        subspaces = [aimed_subspace(bearings, manifold_a, manifold_b, rng, rng.randrange(128))
                     for bearings in EDGE_SOURCES[:cells]]
    else:
        subspaces = [subspace_of(kind, rng, rng.randrange(128)) for _ in range(cells)]
    if kind == "flat":
        for s in subspaces:
            s["sources"] = max(1, s["sources"])
    path = BUILD / f"{name}.case"
    write_case(path, manifold_a, manifold_b, subspaces, stall, rewrite)

    expected = []
    finishes = []
    problems = []
    for index, s in enumerate(subspaces):
        words = search.search(s["cell"], s, manifold_a, manifold_b)
        # Each full-weight source of the edge case must be reported, by the model too.
        if kind == "edges":
            bearings = [search.decode(word)["bearing"] for word in words]
            for bearing, weight in EDGE_SOURCES[index]:
                if weight == 1.0 and bearing not in bearings:
                    problems.append(f"the model lost the source at bearing {bearing}: {bearings}")
        if corrupt and words:
            words[0] ^= 1 << 20
        expected += words
        finishes.append((s["cell"], s["sources"], s["sweeps"], s["cycles"]))

    result = subprocess.run([str(BUILD / "obj" / "search_tb"), f"+case={path}", f"+seed={seed}"],
                            capture_output=True, text=True, timeout=120)
    output = result.stdout.splitlines()
    got = [int(line.split()[1], 16) for line in output if line.startswith("REPORT")]
    finished = [list(map(int, line.split()[1:])) for line in output if line.startswith("FINISH")]
    if result.returncode != 0 or "DONE" not in output:
        problems.append("simulation failed: " + " | ".join(output[-3:]) + result.stderr[-300:])
    problems += [line for line in output if line.startswith("ERROR")][:5]
    # A cell's words start at rank 0, and no bearing may come twice in one cell.
    cells_reported = []
    for word in got:
        fields = search.decode(word)
        if fields["rank"] == 0 or not cells_reported:
            cells_reported.append([])
        cells_reported[-1].append(fields["bearing"])
    for bearings in cells_reported:
        if len(set(bearings)) != len(bearings):
            problems.append(f"a bearing reported twice in one cell: {bearings}")
    if got != expected:
        for index in range(max(len(got), len(expected))):
            have = got[index] if index < len(got) else None
            want = expected[index] if index < len(expected) else None
            if have != want:
                problems.append(f"word {index}: got {have and search.decode(have)} "
                                f"expected {want and search.decode(want)}")
                break
        problems.append(f"{len(got)} words, {len(expected)} expected")
    if len(finished) != len(finishes):
        problems.append(f"{len(finished)} cells finished, {len(finishes)} expected")
    for (cell, sources, sweeps, decomposition), line in zip(finishes, finished):
        if line[:3] != [cell, sources, sweeps]:
            problems.append(f"finished fields {line[:3]}, expected {[cell, sources, sweeps]}")
        elif line[3] - decomposition + 1 != line[4]:
            problems.append(f"finished_cycles {line[3]} against {line[4]} observed cycles")
    search_cycles = [line[3] - d for line, (_, _, _, d) in zip(finished, finishes)]
    print(f"{'PASS' if not problems else 'FAIL'} {name}: {kind}, {cells} cells, {len(got)} words, "
          f"stall {stall if stall >= 100 else f'{stall}%'}, search cycles {search_cycles}")
    for problem in problems:
        print("   ", problem)
    return not problems


CASES = [
    # name, manifold, seed, cells, stall percent (or, from 100, the cycles of each
    # long stall), rewrites during the search
    ("array", "array", 1, 6, 0, 0),
    ("array_stall", "array", 2, 6, 70, 0),
    ("array_rewrite", "array", 3, 4, 20, 1),
    ("weak", "weak", 4, 4, 10, 0),
    ("random", "random", 5, 6, 30, 0),
    ("flat", "flat", 6, 2, 0, 0),
    ("extreme", "extreme", 7, 2, 0, 0),
    ("periodic", "periodic", 8, 4, 50, 0),
    ("ties", "ties", 9, 4, 20, 0),
    ("edges", "edges", 10, len(EDGE_SOURCES), 20, 0),
    ("array_hold", "array", 11, 4, 1000, 1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the test fail")
    args = parser.parse_args()
    build()
    passed = 0
    for name, kind, seed, cells, stall, rewrite in CASES:
        passed += run_case(name, kind, seed, cells, stall, rewrite, corrupt=args.corrupt)
    print(f"{passed} of {len(CASES)} cases pass")
    if passed != len(CASES):
        print("SEARCH UNIT TEST FAIL")
        return 1
    print("SEARCH UNIT TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
