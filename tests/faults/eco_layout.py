#!/usr/bin/env python3
# Deliberate test fault: a copy of the ECO's DEF, or of its hold list, that the ECO's own checks must fail
"""Write a faulty copy of the production layout for the ECO checks.

flop:      the first flop of the DEF moves one site to the right.
grid:      the first Metal5 strap of the special nets is left out.
pin:       the first pin moves by one Metal2 track.
far:       a standard cell of the base moves by the bound and one row more.
overlap:   a standard cell moves onto its neighbour in the row, well inside the bound.
hold_list: a hold list that names every standard cell of the layout.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from def_layout import FILL, read_def, read_lef  # noqa: E402

SITE = 480
ROW = 3780
TRACK = 480


def move_component(text, name, x, y):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s.*?\(\s*)-?\d+\s+-?\d+(\s*\))", re.M)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{x} {y}{match.group(2)}", text, count=1)
    if count != 1:
        raise SystemExit(f"eco fault: {name} is not in the DEF")
    return changed


def plain_cells(layout, blocks):
    return [cell for cell in layout.components.values()
            if not FILL.match(cell.master) and cell.master not in blocks and cell.status == "PLACED"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["flop", "grid", "pin", "far", "overlap", "hold_list"])
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO's revision")
    parser.add_argument("out", help="faulty DEF or hold list")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bound", type=float, default=20.0)
    arguments = parser.parse_args()

    text = Path(arguments.eco).read_text()
    layout = read_def(arguments.eco)
    _, blocks = read_lef(arguments.lef)

    if arguments.fault == "flop":
        flop = next(cell for cell in layout.components.values() if re.match(r"sg13g2_s?dfr", cell.master))
        text = move_component(text, flop.name, flop.x + SITE, flop.y)
        print(f"eco fault: {flop.name} moved one site")
    elif arguments.fault == "grid":
        text, count = re.subn(r"\n\s*NEW Metal5 [1-9]\d* \+ SHAPE STRIPE[^\n]*", "", text, count=1)
        if count != 1:
            raise SystemExit("eco fault: no Metal5 strap in the special nets")
        print("eco fault: one Metal5 strap left out")
    elif arguments.fault == "pin":
        name = next(name for name, statement in layout.pins.items() if "SPECIAL" not in statement)
        start = re.search(r"^\s*-\s+" + re.escape(name) + r"\s", text, re.M).start()
        end = text.index(";", start)
        statement = re.sub(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           lambda match: f"{match.group(1)} ( {int(match.group(2)) + TRACK} {match.group(3)} )",
                           text[start:end], count=1)
        text = text[:start] + statement + text[end:]
        print(f"eco fault: pin {name} moved one track")
    elif arguments.fault == "far":
        base = read_def(arguments.base)
        cell = next(cell for cell in plain_cells(layout, blocks) if cell.name in base.components)
        rows = int(arguments.bound * 1000 / ROW) + 1
        text = move_component(text, cell.name, cell.x, cell.y + rows * ROW)
        print(f"eco fault: {cell.name} moved {rows} rows")
    elif arguments.fault == "overlap":
        by_row = {}
        for cell in sorted(plain_cells(layout, blocks), key=lambda cell: (cell.y, cell.x)):
            neighbour = by_row.get(cell.y)
            if neighbour and cell.x - neighbour.x < 10 * SITE:
                text = move_component(text, neighbour.name, cell.x, cell.y)
                print(f"eco fault: {neighbour.name} moved onto {cell.name}")
                break
            by_row[cell.y] = cell
        else:
            raise SystemExit("eco fault: no two cells stand close in a row")
    else:
        names = [cell.name.replace("\\", "") for cell in plain_cells(layout, blocks)]
        text = "\n".join(names) + "\n"
        print(f"eco fault: hold list of {len(names)} cells")

    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
