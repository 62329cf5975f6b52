#!/usr/bin/env python3
"""Cells that an ECO moved: within the bound, on a row site, and on sites free in the base and in the ECO."""

import argparse
import sys
from collections import defaultdict

from def_layout import FILL, read_def, read_lef

# A row of orientation N holds cells N or FN, a row of FS holds FS or S.
ROW_ORIENTS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}


def fail(message):
    print(f"eco moves: FAIL: {message}")
    sys.exit(1)


def boxes(layout, sizes, with_fill):
    """Cell boxes in database units, by the y of their lower edge, and the macros apart."""
    by_row = defaultdict(list)
    large = []
    for cell in layout.components.values():
        if not with_fill and FILL.match(cell.master):
            continue
        width, height = sizes[cell.master]
        box = (cell.x, cell.y, cell.x + round(width * layout.units), cell.y + round(height * layout.units), cell.name)
        if cell.orient in ("E", "W", "FE", "FW"):
            box = (cell.x, cell.y, cell.x + round(height * layout.units), cell.y + round(width * layout.units), cell.name)
        (large if height > 10 * min(h for _, h in sizes.values()) else by_row[cell.y]).append(box)
    return by_row, large


def overlaps(box, by_row, large):
    x1, y1, x2, y2, name = box
    for other in by_row.get(y1, []) + large:
        if other[4] != name and x1 < other[2] and other[0] < x2 and y1 < other[3] and other[1] < y2:
            return other[4]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO's revision")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--bound", type=float, required=True, help="largest move in x and in y, in um")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        eco = read_def(arguments.eco)
        sizes, _ = read_lef(arguments.lef)
    except OSError as error:
        fail(str(error))
    for name, layout in (("base", base), ("ECO", eco)):
        if not layout.components or not layout.rows or not layout.units:
            fail(f"the {name} DEF lacks components, rows or units")
    unknown = {cell.master for layout in (base, eco) for cell in layout.components.values() if cell.master not in sizes}
    if unknown:
        fail(f"no size for {', '.join(sorted(unknown))}")

    moved = [cell for name, cell in eco.components.items()
             if name in base.components and not FILL.match(cell.master)
             and (cell.x, cell.y) != (base.components[name].x, base.components[name].y)]
    base_rows, base_large = boxes(base, sizes, with_fill=False)
    eco_rows, eco_large = boxes(eco, sizes, with_fill=True)
    rows_at = defaultdict(list)
    for row in eco.rows:
        rows_at[row[1]].append(row)

    faults = []
    largest = 0.0
    for cell in moved:
        start = base.components[cell.name]
        move = max(abs(cell.x - start.x), abs(cell.y - start.y)) / eco.units
        largest = max(largest, move)
        if move > arguments.bound:
            faults.append(f"{cell.name} moved {move:.2f} um")
        width = round(sizes[cell.master][0] * eco.units)
        on_site = any(x <= cell.x and (cell.x - x) % step == 0 and cell.x + width <= x + count * step
                      and cell.orient in ROW_ORIENTS.get(orient, set())
                      for x, _, orient, count, step in rows_at.get(cell.y, []))
        if not on_site:
            faults.append(f"{cell.name} at ({cell.x} {cell.y}) {cell.orient} is on no row site")
        box = (cell.x, cell.y, cell.x + width, cell.y + round(sizes[cell.master][1] * eco.units), cell.name)
        other = overlaps(box, eco_rows, eco_large)
        if other:
            faults.append(f"{cell.name} overlaps {other}")
        other = overlaps(box, base_rows, base_large)
        if other:
            faults.append(f"{cell.name} took the sites of {other} in the base")

    print(f"moved cells           {len(moved)}, largest move {largest:.2f} um (bound {arguments.bound:g} um)")
    if faults:
        fail(f"{len(faults)} faults, such as {faults[0]}")
    print("eco moves: PASS")


if __name__ == "__main__":
    main()
