#!/usr/bin/env python3
# Deliberate test fault: a copy of a DEF whose spares the spare-cell report must fail
"""Write a faulty copy of a layout for the spare-cell report.

tie:  the last input of the first island's NAND spare leaves its tie net for the
      reset net of the island's flop.
move: the first island's inverter spare moves three sites to the right.

Prints the words with which the report names the fault.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from def_layout import read_def  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def first_spare(layout, kind):
    found = [(int(match.group(1)), name) for name, match in ((name, SPARE.match(name)) for name in layout.components)
             if match and match.group(2) == kind]
    if not found:
        raise SystemExit(f"spare fault: the DEF has no {kind} spare")
    return min(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["tie", "move"])
    parser.add_argument("layout", help="DEF with spares")
    parser.add_argument("out", help="faulty DEF")
    arguments = parser.parse_args()

    text = Path(arguments.layout).read_text()
    layout = read_def(arguments.layout, nets=arguments.fault == "tie")

    if arguments.fault == "tie":
        island, gate = first_spare(layout, "nand")
        pins = {(inst, pin): net for net, connections in layout.nets.items() for inst, pin in connections}
        inputs = sorted(pin for inst, pin in pins if inst == gate)
        flop = f"spare_{island}_flop"
        tie_net, reset_net = pins.get((gate, inputs[-1] if inputs else None)), pins.get((flop, "RESET_B"))
        if not tie_net or not reset_net:
            raise SystemExit(f"spare fault: {gate} or {flop} is not connected")
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        nets = text[start:end]
        connection = f"( {gate} {inputs[-1]} )"
        nets, removed = re.subn(r" ?" + re.escape(connection), "", nets, count=1)
        nets, added = re.subn(r"(\n\s*-\s+" + re.escape(reset_net) + r")(\s)", lambda match: f"{match.group(1)} {connection}{match.group(2)}",
                              nets, count=1)
        if removed != 1 or added != 1:
            raise SystemExit(f"spare fault: cannot move {connection} to {reset_net}")
        text = text[:start] + nets + text[end:]
        print(f"{gate} {inputs[-1]} is on {reset_net}")
    else:
        _, name = first_spare(layout, "inverter")
        cell = layout.components[name]
        step = layout.rows[0][4]
        pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s.*?\(\s*)-?\d+\s+-?\d+(\s*\))", re.M)
        x = cell.x + 3 * step
        text, count = pattern.subn(lambda match: f"{match.group(1)}{x} {cell.y}{match.group(2)}", text, count=1)
        if count != 1:
            raise SystemExit(f"spare fault: {name} is not in the DEF")
        print(f"{name} moved from ({cell.x} {cell.y}) to ({x} {cell.y})")

    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
