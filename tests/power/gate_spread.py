#!/usr/bin/env python3
"""Where the clock gates stand against their flops, from a routed DEF.

For each gate of the plan's kinds, the flops below it (through the clock
buffers of its subtree), the buffers of that subtree, the distance from the
gate to the centroid of its flops, and the median and largest distance from the
gate to a flop, all Manhattan.
"""

import argparse
import re
import statistics
import sys

from gate_compare import INSTANCES


def fail(message):
    print(f"gate spread: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1)):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000,
                                                   match.group(2))
    loads = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", nets.group(1), re.S):
        pins = re.findall(r"\(\s*([^\s()]+)\s+([A-Z_]+)\s*\)", match.group(2))
        drivers = [name.replace("\\", "") for name, pin in pins if pin in ("X", "GCLK")]
        sinks = [(name.replace("\\", ""), pin) for name, pin in pins if pin in ("A", "CLK")]
        for driver in drivers:
            loads[driver] = sinks
    return places, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    places, loads = read_def(args.def_file)

    print(f"Clock gates of {args.def_file}: flops below each gate and their distance from it (um, Manhattan)")
    print()
    print(f"{'gate':60} {'flops':>5} {'buffers':>7} {'centroid':>8} {'median':>7} {'largest':>7}")
    built = 0
    for kind, pattern in INSTANCES.items():
        gates = sorted(name for name in places if re.fullmatch(pattern, name))
        for gate in gates:
            flops, buffers, pending = [], [], [gate]
            while pending:
                for sink, pin in loads.get(pending.pop(), []):
                    if pin == "CLK":
                        flops.append(sink)
                    elif places.get(sink, (0, 0, ""))[2].startswith("sg13g2_buf"):
                        buffers.append(sink)
                        pending.append(sink)
            if not flops:
                fail(f"{kind}: {gate} clocks no flop")
            x, y, _ = places[gate]
            centre_x = statistics.mean(places[flop][0] for flop in flops)
            centre_y = statistics.mean(places[flop][1] for flop in flops)
            distances = [abs(places[flop][0] - x) + abs(places[flop][1] - y) for flop in flops]
            print(f"{gate.removesuffix('.u_cell'):60} {len(flops):>5} {len(buffers):>7} "
                  f"{abs(centre_x - x) + abs(centre_y - y):>8.1f} {statistics.median(distances):>7.1f} "
                  f"{max(distances):>7.1f}")
            built += 1
        if not gates and kind != "bank_port":
            fail(f"no gate of kind {kind} in {args.def_file}")
    print()
    print(f"gate spread: {built} gates")


if __name__ == "__main__":
    main()
