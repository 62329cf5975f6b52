#!/usr/bin/env python3
"""Synthesis of the changed RTL, made from release 1.3's synthesis.

The full synthesis of the changed RTL restructures logic that the change does not
touch, such as the search's multipliers, so an equivalence check of the changed
layout against it has to prove those again from scratch. This netlist is release
1.3's synthesized netlist with the fan-in cone of each changed register taken
from the full synthesis, new registers added, and the cones that no longer drive
anything removed. Leaves of a copied cone are mapped by the cell and pin that
drive them, or else by a cell and pin that they drive, in release 1.3's netlist.

Usage: calhold_synthesis.py START.v FULL.v OUT.v --register NAME [--register NAME ...]
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|slgcp|lgcp)|^RM_")
PREFIX = "calhold_eco_"


class Failure(Exception):
    pass


def parse(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = {"kind": kind, "pins": pins, "span": match.span()}
    drivers, loads = {}, defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net.startswith("{"):
                # A bus of a macro: each bit counts as a load or a driver
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    if pin.startswith("A_DOUT"):
                        drivers[bit] = (name, f"{pin}[{len(bits) - 1 - index}]")
                    else:
                        loads[bit].append((name, f"{pin}[{len(bits) - 1 - index}]"))
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports.update(f"{match.group(5)}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(match.group(5))
    return text, cells, drivers, loads, ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def written(net):
    """A net as it stands in a pin's parentheses: an escaped name ends with a space."""
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


def plain(net):
    return net.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("full")
    parser.add_argument("out")
    parser.add_argument("--register", action="append", required=True)
    args = parser.parse_args()

    start_text, start, start_drivers, start_loads, start_ports = parse(args.start)
    _, full, full_drivers, full_loads, full_ports = parse(args.full)
    if start_ports != full_ports:
        raise Failure("the two netlists have different ports")

    targets = []
    for register in args.register:
        key = next((name for name in full if plain(name) == register), None)
        if key is None:
            raise Failure(f"{register} is not in {args.full}")
        targets.append(key)

    # Fan-in cones in the full synthesis, back to registers, macros and ports
    cone = set()
    stack = [full[target]["pins"]["D"] for target in targets]
    seen = set(stack)
    while stack:
        net = stack.pop()
        if net in full_ports or net not in full_drivers:
            continue
        name, _ = full_drivers[net]
        if SEQUENTIAL.match(full[name]["kind"]):
            continue
        cone.add(name)
        for pin, source in full[name]["pins"].items():
            if pin not in OUTPUT_PINS and source not in seen:
                seen.add(source)
                stack.append(source)

    new_registers = [target for target in targets if target not in start]
    copied = cone | set(new_registers)
    renamed = {}

    def map_net(net):
        if net in renamed:
            return renamed[net]
        if net in full_ports:
            return net
        driver = full_drivers.get(net)
        if driver and driver[0] in copied:
            renamed[net] = escaped(PREFIX + plain(net))
            return renamed[net]
        if driver and driver[0] in start and start[driver[0]]["kind"] == full[driver[0]]["kind"] and "[" not in driver[1]:
            mapped = start[driver[0]]["pins"].get(driver[1])
            if mapped and not mapped.startswith("{"):
                return mapped
        for name, pin in full_loads.get(net, []):
            if name in copied or name not in start or "[" in pin:
                continue
            mapped = start[name]["pins"].get(pin)
            if mapped and not mapped.startswith("{"):
                return mapped
        raise Failure(f"no net of {args.start} stands for {net}")

    # Cells to add, with their nets mapped
    added = []
    for name in sorted(copied):
        cell = full[name]
        pins = {pin: map_net(net) for pin, net in cell["pins"].items()}
        new_name = name if name in new_registers else escaped(PREFIX + plain(name))
        added.append((cell["kind"], new_name, pins))

    # The changed registers that release 1.3 has take their new D input
    rewired = {}
    for target in targets:
        if target in start:
            rewired[target] = map_net(full[target]["pins"]["D"])

    # Cells of release 1.3 that drive nothing once the D inputs move
    removed = set()
    dead_nets = [start[target]["pins"]["D"] for target in rewired]
    load_count = {net: len(loads) for net, loads in start_loads.items()}
    while dead_nets:
        net = dead_nets.pop()
        load_count[net] = load_count.get(net, 0) - 1
        if load_count[net] > 0 or net in start_ports or net not in start_drivers:
            continue
        name, _ = start_drivers[net]
        if name in removed or SEQUENTIAL.match(start[name]["kind"]):
            continue
        outputs = [source for pin, source in start[name]["pins"].items() if pin in OUTPUT_PINS]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.add(name)
        dead_nets.extend(source for pin, source in start[name]["pins"].items() if pin not in OUTPUT_PINS)

    # Write: release 1.3's text with the rewired D inputs and the dead cells
    # left out, then the new wires and cells before endmodule
    pieces = []
    position = 0
    for name in sorted(set(rewired) | removed, key=lambda name: start[name]["span"][0]):
        begin, end = start[name]["span"]
        pieces.append(start_text[position:begin])
        block = start_text[begin:end]
        if name in rewired:
            block, count = re.subn(r"\.D\((.*?)\)", lambda match: f".D({written(rewired[name])})", block, count=1)
            if count != 1:
                raise Failure(f"{name} has no D pin to move")
            pieces.append(block)
        position = end
    tail = start_text[position:]
    if tail.count("endmodule") != 1:
        raise Failure(f"{args.start} does not end with one endmodule")
    wires = sorted(set(renamed.values()))
    body = "".join(f"  wire {wire};\n" for wire in wires)
    for kind, name, pins in added:
        connections = ",\n".join(f"    .{pin}({written(net)})" for pin, net in sorted(pins.items()))
        body += f"  {kind} {name} (\n{connections}\n  );\n"
    tail = tail.replace("endmodule", body + "endmodule", 1)
    with open(args.out, "w") as out:
        out.write("// Written by flow/calhold_synthesis.py from release 1.3's synthesis and the changed RTL's\n")
        out.write("".join(pieces) + tail)

    print(f"calhold synthesis: {len(cone)} cone cells and {len(new_registers)} registers added, "
          f"{len(rewired)} registers rewired, {len(removed)} dead cells removed")
    for name in new_registers:
        print(f"calhold synthesis: new register {plain(name)}")
    for name in rewired:
        print(f"calhold synthesis: {plain(name)} D now {plain(rewired[name])}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"calhold synthesis: FAIL: {failure}")
        sys.exit(1)
