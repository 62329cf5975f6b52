#!/usr/bin/env python3
"""Macros, flops, pins and the power grid's wires of an ECO layout against its base.

Every macro and flop of the base must stand in the ECO's DEF with the same master,
place, orientation and status, and the ECO may add none. The PINS section must be
the same pin by pin, and the SPECIALNETS section the same as a whole.
"""

import argparse
import sys

from def_layout import read_def, read_lef, read_sequential


def fail(message):
    print(f"eco frozen: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO's revision")
    parser.add_argument("--lib", required=True, help="Liberty that tells which cells are flops or latches")
    parser.add_argument("--lef", action="append", required=True, help="LEF that tells which cells are macros")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        eco = read_def(arguments.eco)
        _, blocks = read_lef(arguments.lef)
        sequential = read_sequential(arguments.lib)
    except OSError as error:
        fail(str(error))
    if not sequential:
        fail(f"{arguments.lib} names no flop or latch")
    for name, layout in (("base", base), ("ECO", eco)):
        if not layout.components or not layout.pins or not layout.special_nets:
            fail(f"the {name} DEF lacks components, pins or special nets")

    faults = []

    # Macros and flops
    def frozen(layout):
        return {name: cell for name, cell in layout.components.items() if cell.master in blocks or cell.master in sequential}

    base_frozen = frozen(base)
    eco_frozen = frozen(eco)
    macros = sum(1 for cell in base_frozen.values() if cell.master in blocks)
    if not macros or macros == len(base_frozen):
        fail(f"the base has {macros} macros and {len(base_frozen) - macros} flops")
    changed = []
    for name, cell in base_frozen.items():
        other = eco_frozen.get(name)
        if other is None:
            changed.append(f"{name} is gone")
        elif (cell.master, cell.x, cell.y, cell.orient, cell.status) != (other.master, other.x, other.y, other.orient, other.status):
            changed.append(f"{name} is {other.master} {other.status} at ({other.x} {other.y}) {other.orient}, "
                           f"was {cell.master} {cell.status} at ({cell.x} {cell.y}) {cell.orient}")
    added = sorted(set(eco_frozen) - set(base_frozen))
    changed += [f"{name} is new" for name in added]
    print(f"macros and flops      {macros} and {len(base_frozen) - macros} in the base, {len(changed)} changed")
    if changed:
        faults.append(f"{len(changed)} macros or flops changed, such as {changed[0]}")

    # Pins
    moved_pins = [name for name, text in base.pins.items() if eco.pins.get(name) != text]
    moved_pins += sorted(set(eco.pins) - set(base.pins))
    print(f"pins                  {len(base.pins)} in the base, {len(moved_pins)} changed")
    if moved_pins:
        faults.append(f"{len(moved_pins)} pins changed, such as {moved_pins[0]}")

    # Power grid
    same_grid = base.special_nets == eco.special_nets
    print(f"power grid wires      {'the same' if same_grid else 'changed'}")
    if not same_grid:
        faults.append("the SPECIALNETS section differs")

    if faults:
        fail("; ".join(faults))
    print("eco frozen: PASS")


if __name__ == "__main__":
    main()
