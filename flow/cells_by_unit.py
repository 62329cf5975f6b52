#!/usr/bin/env python3
"""Standard cells, flops and cell area of a synthesized netlist, by unit."""
import collections
import os
import re
import sys

# Units one level down, with generate indexes folded together and clock gates
# counted with their parent
SPLIT = ("u_accumulator", "u_jacobi", "u_music")


def cell_areas():
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                           "sg13g2_stdcell_slow_1p08V_125C.lib")
    text = open(library).read()
    return {name: float(area) for name, area in
            re.findall(r"cell \((\w+)\)\s*\{[^}]*?area\s*:\s*([\d.]+)", text)}


def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return "aoa"
    if parts[0] in SPLIT and len(parts) > 2 and not parts[1].endswith("_gate"):
        return parts[0] + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return parts[0]


def main(netlist):
    areas = cell_areas()
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    for line in open(netlist):
        match = re.match(r"\s+(sg13g2_\w+)\s+\\?(\S+)\s+\(", line)
        if not match:
            continue
        master, name = match.groups()
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if re.match(r"sg13g2_s?df", master):
            flops[unit] += 1
    print(f"{'unit':40s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {count:8d} {flops[unit]:7d} {area[unit]:10.0f}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
