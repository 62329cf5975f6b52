#!/usr/bin/env python3
"""Hold-buffer share of the standard-cell area of a layout, against the 10% limit.

Hold buffers are the cells that hold repair inserted: those named in the flow's
list, and any other whose name hold repair gives (hold followed by a number).
Standard-cell area leaves out macros, fill and decap cells.
"""

import argparse
import re
import sys

LIMIT_PCT = 10.0
HOLD_NAME = re.compile(r"^hold\d+$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"hold share: FAIL: {message}")
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks


def read_components(def_path):
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("hold_list", help="cells inserted by hold repair, one a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        sizes, blocks = read_sizes(arguments.lef)
        components = read_components(arguments.layout)
        with open(arguments.hold_list) as listing:
            listed = {line.strip().replace("\\", "") for line in listing if line.strip()}
    except OSError as error:
        fail(str(error))
    if not components:
        fail(f"{arguments.layout} has no components")

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components.items():
        if master in blocks or NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master]
        if name in listed or HOLD_NAME.match(name):
            hold_area += sizes[master]
            hold_count += 1
    if unknown:
        fail(f"no size for {', '.join(sorted(unknown))}")
    if cell_area == 0.0:
        fail("no standard cells counted")

    gone = len([name for name in listed if name not in components])
    share = 100.0 * hold_area / cell_area
    print(f"hold buffers          {hold_count}")
    print(f"hold buffer area      {hold_area:.1f} um2")
    print(f"standard-cell area    {cell_area:.1f} um2")
    print(f"share                 {share:.2f}% (limit {arguments.limit:.1f}%)")
    if gone:
        print(f"listed but removed    {gone}")
    if share > arguments.limit:
        fail(f"hold buffers take {share:.2f}% of the standard-cell area, over {arguments.limit:.1f}%")
    print("hold share: PASS")


if __name__ == "__main__":
    main()
