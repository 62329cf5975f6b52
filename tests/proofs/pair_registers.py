#!/usr/bin/env python3
"""Pair the registers of the two copies in a flattened mutant miter.

Every flip-flop under the design's instance is matched by name with the mutant's
flip-flop that holds the same register. A matched pair becomes one flop, driven
by the design, and an assertion checks in every step that the mutant's copy would
load the same next value (same clock, resets and enable-qualified data). If the
assertions hold in every reachable step, the two copies started in equal states
stay equal, because the mutant's own flop would hold what the shared one holds.
A pair whose flops differ in kind keeps both flops, starts equal and is asserted
equal. A register named with --unchecked starts equal and is not asserted, for
the miter states its own invariant for it.
"""

import argparse
import re
import sys

FLIP_FLOPS = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff",
    "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$anyinit",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}


def fail(message):
    print(f"pair registers: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(lines, start, end):
    cells = []
    current = None
    first = None
    for number in range(start, end):
        line = lines[number]
        if first is None and line.startswith("  attribute "):
            first = number
            continue
        match = re.match(r"^  cell (\S+) (\S+)$", line)
        if match:
            current = {"type": match.group(1), "params": {}, "ports": {},
                       "first": number if first is None else first}
        elif current is not None and line == "  end":
            cells.append(current)
            current = None
        elif current is not None:
            match = re.match(r"^    (parameter|connect) (\S+) (.*)$", line)
            if match:
                group = "params" if match.group(1) == "parameter" else "ports"
                current[group][match.group(2)] = match.group(3)
        if not line.startswith("  attribute "):
            first = None
    return cells


def bits(spec, widths):
    """Bits of a signal as (wire, index) pairs; constants give None."""
    spec = spec.strip()
    if spec.startswith("{"):
        parts = re.findall(r"\\\S+(?: \[[0-9:]+\])?|[0-9]+'[01xz]+", spec[1:-1])
        result = []
        for part in reversed(parts):
            result += bits(part, widths)
        return result
    match = re.match(r"^(\\\S+)(?: \[(\d+)(?::(\d+))?\])?$", spec)
    if not match:
        return [None] * int(spec.split("'")[0])
    wire = match.group(1)
    if match.group(2) is None:
        return [(wire, index) for index in range(widths.get(wire, 1))]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    return [(wire, index) for index in range(low, high + 1)]


def under(q, prefix):
    wires = re.findall(r"\\\S+", q)
    return bool(wires) and all(wire.startswith(prefix) for wire in wires)


class Added:
    def __init__(self):
        self.lines = []
        self.count = 0

    def wire(self, width):
        self.count += 1
        name = f"$pair${self.count}"
        self.lines.append(f"  wire width {width} {name}")
        return name

    def cell(self, kind, params, ports, name=None):
        self.count += 1
        self.lines.append(f"  cell {kind} {name or f'$pair$cell${self.count}'}")
        self.lines += [f"    parameter \\{key} {value}" for key, value in params.items()]
        self.lines += [f"    connect \\{key} {value}" for key, value in ports.items()]
        self.lines.append("  end")

    def equal(self, a, b, width):
        y = self.wire(1)
        self.cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width,
                          "Y_WIDTH": 1}, {"A": a, "B": b, "Y": y})
        return y

    def mux(self, width, hold, load, select, polarity):
        if polarity.endswith("0"):
            hold, load = load, hold
        y = self.wire(width)
        self.cell("$mux", {"WIDTH": width}, {"A": hold, "B": load, "S": select, "Y": y})
        return y

    def next_value(self, cell):
        """Value that the flop takes at the next edge, or holds in an asynchronous reset."""
        ports = cell["ports"]
        params = cell["params"]
        width = params["\\WIDTH"]
        value = ports["\\D"]
        if "\\EN" in ports:
            value = self.mux(width, ports["\\Q"], value, ports["\\EN"], params["\\EN_POLARITY"])
        if "\\ALOAD" in ports:
            value = self.mux(width, value, ports["\\AD"], ports["\\ALOAD"], params["\\ALOAD_POLARITY"])
        if "\\ARST" in ports:
            value = self.mux(width, value, params["\\ARST_VALUE"], ports["\\ARST"],
                             params["\\ARST_POLARITY"])
        return value


def label(name):
    return re.sub(r"[^A-Za-z0-9_.\[\]]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="miter")
    parser.add_argument("--pair", action="append", required=True,
                        help="instance of the design and of the mutant, as design=mutant")
    parser.add_argument("--unchecked", action="append", default=[],
                        help="regular expression on a register that starts equal and may then differ")
    parser.add_argument("--report")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    start = next((n for n, line in enumerate(lines) if line == f"module \\{args.top}"), None)
    if start is None:
        fail(f"no module {args.top} in {args.netlist}")
    end = next(n for n in range(start, len(lines)) if lines[n] == "end")
    if any(line.startswith("module ") for line in lines[:start] + lines[end + 1:]):
        fail("the netlist is not flat")

    cells = read_cells(lines, start + 1, end)
    if any(cell["type"] in LATCHES for cell in cells):
        fail("a latch is left, so a clock gate was not turned into an enable")
    if any(cell["type"].startswith("$mem") for cell in cells):
        fail("a memory is left, map it to flip-flops first")

    flops = [cell for cell in cells if cell["type"] in FLIP_FLOPS]
    widths = {}
    for line in lines[start + 1:end]:
        match = re.match(r"^  wire (?:width (\d+) )?(?:\w+ \d+ )*(\\\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    flop_bits = set()
    for cell in flops:
        flop_bits.update(bits(cell["ports"].get("\\Q", ""), widths))
    unchecked = [re.compile(pattern) for pattern in args.unchecked]
    added = Added()
    removed = set()
    connections = []
    report = []
    counts = {"shared": 0, "kept": 0, "unchecked": 0, "unpaired": 0}
    init = None
    matched = []
    split_bits = set()

    for pairing in args.pair:
        design, _, mutant = pairing.partition("=")
        design_prefix = f"\\{design}."
        mutant_prefix = f"\\{mutant}."
        mutant_flops = {cell["ports"]["\\Q"]: cell for cell in flops
                        if under(cell["ports"].get("\\Q", ""), mutant_prefix)}
        for cell in flops:
            q = cell["ports"].get("\\Q", "")
            if not under(q, design_prefix):
                continue
            name = f"{design}.{q.replace(design_prefix, '')}"
            matched.append(name)
            width = cell["params"]["\\WIDTH"]
            mutant_q = q.replace(design_prefix, mutant_prefix)
            partner = mutant_flops.pop(mutant_q, None)
            if partner is None:
                # The mutant may hold the same bits in flops cut at other places.
                if not all(bit in flop_bits for bit in bits(mutant_q, widths)):
                    counts["unpaired"] += 1
                    report.append(f"unpaired {name}")
                    continue
                split_bits.update(bits(mutant_q, widths))
            loose = any(pattern.search(name) for pattern in unchecked)
            if (not loose and partner is not None and partner["type"] == cell["type"] and
                    partner["params"] == cell["params"]):
                checks = [added.equal(added.next_value(cell), added.next_value(partner), width)]
                for port, value in cell["ports"].items():
                    if port not in ("\\D", "\\EN", "\\Q"):
                        port_width = width if port in ("\\AD", "\\SET", "\\CLR") else 1
                        checks.append(added.equal(value, partner["ports"][port], port_width))
                for index, check in enumerate(checks):
                    added.cell("$assert", {}, {"A": check, "EN": "1'1"},
                               f"\\next.{label(name)}" + (f".{index}" if index else ""))
                removed.add(partner["first"])
                connections.append(f"  connect {mutant_q} {q}")
                counts["shared"] += 1
                report.append(f"shared {name} ({width} bits)")
            else:
                if init is None:
                    init = added.wire(1)
                    added.cell("$initstate", {}, {"Y": init})
                check = added.equal(q, mutant_q, width)
                added.cell("$assume", {}, {"A": check, "EN": init})
                if loose:
                    counts["unchecked"] += 1
                    report.append(f"unchecked {name} ({width} bits)")
                else:
                    added.cell("$assert", {}, {"A": check, "EN": "1'1"}, f"\\equal.{label(name)}")
                    counts["kept"] += 1
                    kind = partner["type"] if partner else "flops cut elsewhere"
                    report.append(f"kept {name} ({width} bits, {cell['type']} and {kind})")
        for q, cell in mutant_flops.items():
            if all(bit in split_bits for bit in bits(q, widths)):
                continue
            counts["unpaired"] += 1
            report.append(f"unpaired {mutant}.{q.replace(mutant_prefix, '')}")

    if counts["shared"] + counts["kept"] == 0:
        fail("no register pairs found")
    for pattern in unchecked:
        if not any(pattern.search(name) for name in matched):
            fail(f"--unchecked {pattern.pattern} names no register")

    body = []
    skip = False
    for number in range(start, end):
        if number in removed:
            skip = True
        if not skip:
            body.append(lines[number])
        elif lines[number] == "  end":
            skip = False
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines[:start] + body + added.lines + connections + lines[end:]))

    summary = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join([summary] + report) + "\n")
    print(f"pair registers: {summary}")


if __name__ == "__main__":
    main()
