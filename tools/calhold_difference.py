#!/usr/bin/env python3
"""Scope of the metal-only change from two eqcheck runs and the synthesized netlist.

The release 1.3 start must differ from the changed RTL (eqcheck exit 1) and
equal it once the new bit can never be set (exit 0). The difference points are
the register inputs that the new register reaches in the changed RTL's
synthesis. Prints them, and a last line with PASS or FAIL.
"""

import argparse
import json
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "X", "Q", "Q_N"}


def verdict(folder):
    folder = Path(folder)
    exit_file = folder / "exit"
    report = folder / "report.json"
    if not exit_file.is_file() or not report.is_file():
        return None, None, [], []
    code = int(exit_file.read_text().strip())
    data = json.loads(report.read_text())
    unmatched = [f"{item['design']} {item['register']} ({item.get('cause', '?')})"
                 for item in data.get("diagnosis", {}).get("unmatched", [])]
    differences = [item["golden"] for item in data.get("comparison", {}).get("differences", [])]
    return code, data.get("verdict"), unmatched, differences


def netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        cells[name.lstrip("\\")] = (kind, pins)
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def reached_registers(cells, loads, register):
    if register not in cells:
        return None
    start = cells[register][1].get("Q")
    seen = {start}
    frontier = [start]
    ends = set()
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if "df" in kind or kind.startswith("RM_") or "lgcp" in kind:
                ends.add(f"{name} {pin}")
                continue
            for out in OUTPUTS & pins.keys():
                if pins[out] not in seen:
                    seen.add(pins[out])
                    frontier.append(pins[out])
    return sorted(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--unset", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--expect", nargs="*", default=None, help="the registers that the change is known to alter")
    args = parser.parse_args()

    faults = []
    start = verdict(args.start)
    unset = verdict(args.unset)
    if start[0] is None:
        faults.append(f"no eqcheck result in {args.start}")
    if unset[0] is None:
        faults.append(f"no eqcheck result in {args.unset}")

    if start[0] is not None:
        code, name, unmatched, differences = start
        print(f"start against the changed RTL: {name} (exit {code})")
        reference = Path(args.start) / "in" / "reference.v"
        text = reference.read_text() if reference.is_file() else ""
        for item in unmatched:
            if not item.startswith("candidate spare_") and not item.endswith("(dead)"):
                cell = item.split()[1].split("[")[0]
                match = re.search(r"\)\s+" + re.escape(cell) + r"\s+\((.*?)\);", text, re.S)
                output = re.search(r"\.Q\(\\?(\S+)\s*\)", match.group(1)) if match else None
                print(f"  register without partner: {item}" + (f", the reference's {output.group(1)}" if output else ""))
        dead = sum(1 for item in unmatched if item.endswith("(dead)"))
        spares = sum(1 for item in unmatched if item.startswith("candidate spare_"))
        print(f"  spare flops without partner: {spares}; registers that no port rests on: {dead}")
        for item in differences:
            print(f"  first difference: {item}")
        if code != 1:
            faults.append(f"the start against the changed RTL gave exit {code}, not 1")
    if unset[0] is not None:
        code, name, unmatched, differences = unset
        print(f"start against the changed RTL with the bit never set: {name} (exit {code})")
        if code != 0:
            faults.append(f"the start against the RTL with the bit never set gave exit {code}, not 0")

    cells, loads = netlist(args.synth)
    ends = reached_registers(cells, loads, args.register)
    if ends is None:
        faults.append(f"{args.register} is not in {args.synth}")
    else:
        print(f"difference points, the register inputs that {args.register} reaches:")
        for item in ends:
            print(f"  {item}")
        if not ends:
            faults.append("the new register reaches no register")
        found = sorted(item.split()[0] for item in ends)
        if args.expect is not None and found != sorted(args.expect):
            faults.append(f"the difference points {', '.join(found)} are not the expected {', '.join(sorted(args.expect))}")

    if faults:
        print("calhold difference: FAIL: " + "; ".join(faults))
        return 1
    print(f"calhold difference: PASS: {len(ends)} difference points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
