#!/usr/bin/env python3
"""Write the load-rate probe: a top module around the testbench that counts, per
microsecond of simulated time, each listed gate's open cycles and its registers'
changes on core_clk."""

import argparse
import re
import sys

SAMPLE_BITS = 128
BINS = 4000

NUMBER = r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+"
NAME = r"[A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*"
RANGE = re.compile(r"^(.*)\[(\d+)\.\.(\d+)\](.*)$")


class ListError(Exception):
    pass


class Group:
    """One gate, trial or ungated set of registers, before scope expansion."""

    def __init__(self, kind, name, scope, line):
        self.kind = kind
        self.name = name
        self.scope = scope
        self.line = line
        self.reset = None
        self.enable = None
        self.source = None
        self.registers = []
        self.dont_care = []
        self.used = {}
        self.reason = None
        self.instance = None

    def expand(self):
        """Instances of the group, one per index of a [a..b] range in the scope."""
        match = RANGE.match(self.scope)
        if not match:
            return [(self.name, self.scope)]
        head, first, last, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        return [(f"{self.name}[{index}]", f"{head}[{index}]{tail}") for index in range(first, last + 1)]


def expand_register(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    head, first, last, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    return [f"{head}[{index}]{tail}" for index in range(first, last + 1)]


def ledger_key(scope, register):
    """The power ledger names a register by its instance path without array indices."""
    return scope + "." + re.sub(r"(\[\d+\])+$", "", register)


def parse(path):
    """Gates and trials as listed, and each ungated block as one group per reason."""
    blocks = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].rstrip()
            if not text:
                continue
            where = f"{path}:{number}"
            if not text[0].isspace():
                words = text.split()
                if words[0] in ("gate", "trial") and len(words) == 3:
                    current = Group(words[0], words[1], words[2], where)
                elif words[0] == "ungated" and len(words) == 2:
                    current = Group("ungated", None, words[1], where)
                    current.parts = []
                else:
                    raise ListError(f"{where}: cannot read block header '{text}'")
                blocks.append(current)
                continue
            if current is None:
                raise ListError(f"{where}: line outside a block")
            key, _, value = text.strip().partition(" ")
            value = value.strip()
            if not value:
                raise ListError(f"{where}: '{key}' without a value")
            names = [item for word in value.split() for item in expand_register(word)]
            if key == "registers":
                current.registers.extend(names)
            elif key == "reason" and current.kind == "ungated":
                if not current.registers:
                    raise ListError(f"{where}: reason without registers")
                part = Group("ungated", None, current.scope, where)
                part.registers = current.registers
                part.reason = value
                current.parts.append(part)
                current.registers = []
            elif key == "reset" and current.kind != "ungated" and value in ("yes", "no"):
                current.reset = value == "yes"
            elif key == "enable" and current.kind != "ungated":
                current.enable = value
            elif key == "source" and current.kind != "ungated" and value in ("registers", "logic"):
                current.source = value
            elif key == "instance" and current.kind == "gate" and len(value.split()) == 1:
                current.instance = value
            elif key == "dont_care" and current.kind != "ungated":
                current.dont_care.extend(names)
            elif key == "used" and current.kind != "ungated" and len(value.split(None, 1)) == 2:
                register, condition = value.split(None, 1)
                current.used[register] = condition
            else:
                raise ListError(f"{where}: cannot read '{text.strip()}'")

    groups = []
    for block in blocks:
        if block.kind == "ungated":
            if block.registers:
                raise ListError(f"{block.line}: registers without a reason")
            groups.extend(block.parts)
        else:
            groups.append(block)
    left = 0
    names = set()
    for group in groups:
        if group.kind == "ungated":
            group.name = f"ungated_{left}"
            left += 1
            continue
        if group.name in names:
            raise ListError(f"{group.line}: gate {group.name} listed twice")
        names.add(group.name)
        if group.enable is None or group.reset is None or group.source is None or not group.registers:
            raise ListError(f"{group.line}: gate {group.name} needs reset, enable, source and registers")
        if group.kind == "gate" and group.instance is None:
            raise ListError(f"{group.line}: gate {group.name} needs the instance of its gate")
        if group.reset and "~rst_n" not in group.enable.replace(" ", ""):
            raise ListError(f"{group.line}: gate {group.name} serves reset flops but its enable lacks ~rst_n")
        if not group.reset and "rst_n" in group.enable:
            raise ListError(f"{group.line}: gate {group.name} has no reset flops but a reset term")
        unknown = set(group.dont_care) - set(group.registers)
        if unknown:
            raise ListError(f"{group.line}: don't-care registers not in gate {group.name}: {sorted(unknown)}")
        if set(group.used) != set(group.dont_care):
            raise ListError(f"{group.line}: gate {group.name} needs one 'used' line per don't-care register")
        if len(set(group.registers)) != len(group.registers):
            raise ListError(f"{group.line}: gate {group.name} lists a register twice")
    return groups


def resolve(expression, scope):
    """Signal names of an enable, made hierarchical from the probe's top."""

    def name(match):
        text = match.group(0)
        if re.fullmatch(NUMBER, text):
            return text
        if text.startswith("dut."):
            return f"aoa_tb.{text}"
        return f"aoa_tb.dut.{scope}.{text}"

    return re.sub(f"{NUMBER}|{NAME}", name, expression)


def probe_groups(groups):
    """Instances in probe order: (label, kind, scope, enable, pin, [(register, used)]),
    where pin is the enable input of the built gate, and used is None for a register
    whose every value must be kept, and otherwise the condition under which its value
    is read."""
    rows = []
    for group in groups:
        for label, scope in group.expand():
            enable = None if group.kind == "ungated" else resolve(group.enable, scope)
            pin = f"aoa_tb.dut.{scope}.{group.instance}.enable" if group.instance else None
            registers = [(f"aoa_tb.dut.{scope}.{register}",
                          resolve(group.used[register], scope) if register in group.used else None)
                         for register in group.registers]
            rows.append((label, group.kind, scope, enable, pin, registers))
    return rows


def write_probe(rows, source):
    count = len(rows)
    lines = [
        f"// Generated by tests/power/gen_probe.py from {source}",
        "`timescale 1ns/1ps",
        "",
        "module load_rates_top;",
        "",
        "  aoa_tb aoa_tb ();",
        "",
        f"  localparam int GROUPS = {count};",
        f"  localparam int BINS = {BINS};",
        "  localparam real BIN_NS = 1000.0;",
        "",
        "  int unsigned cycles [BINS];",
        "  int unsigned opened [GROUPS][BINS];",
        "  int unsigned changed [GROUPS][BINS];",
        "  int unsigned missed [GROUPS][BINS];",
        "  int unsigned stale [GROUPS][BINS];",
        "  int unsigned differ [GROUPS][BINS];",
        "  int unsigned late;",
        "  logic [GROUPS-1:0] open_before;",
        "  logic reset_before;",
        "  bit started;",
    ]
    registers = [register for row in rows for register in row[5]]
    lines += [f"  logic [{SAMPLE_BITS - 1}:0] held [{len(registers)}];",
              f"  logic [{SAMPLE_BITS - 1}:0] gated [{len(registers)}];", ""]

    lines += ["  // every register must fit the sample", "  initial begin"]
    for path, _ in registers:
        lines.append(f"    if ($bits({path}) > {SAMPLE_BITS}) $fatal(1, \"PROBE register wider than the sample: {path}\");")
    lines += ["  end", ""]

    lines += [
        "  // Sampled at the falling edge, where the registers hold what the rising edge",
        "  // loaded and the enables have settled for the next rising edge. gated[] holds",
        "  // what a don't-care register would keep behind its gate, and is compared with",
        "  // today's value in the cycles where the register is read.",
        "  always @(negedge aoa_tb.dut.core_clk) begin",
        "    int bin;",
        "    logic [GROUPS-1:0] open_now;",
        "    logic [GROUPS-1:0] exact_change;",
        "    logic [GROUPS-1:0] free_change;",
        "    logic [GROUPS-1:0] stale_use;",
        "    logic [GROUPS-1:0] pin_differs;",
        f"    logic [{SAMPLE_BITS - 1}:0] value;",
        "    logic reset_now;",
        "",
        "    bin = int'($realtime / BIN_NS);",
        "    reset_now = !aoa_tb.dut.core_rst_sync_n;",
        "    exact_change = '0;",
        "    free_change = '0;",
        "    stale_use = '0;",
        "    pin_differs = '0;",
    ]
    slot = 0
    for number, (label, _, _, enable, pin, members) in enumerate(rows):
        lines += ["", f"    // {label}"]
        lines.append(f"    open_now[{number}] = " + (f"|({enable});" if enable else "1'b1;"))
        if pin:
            lines.append(f"    if ({pin} !== open_now[{number}]) pin_differs[{number}] = 1'b1;")
        for path, used in members:
            target = "free_change" if used else "exact_change"
            lines.append(f"    value = {SAMPLE_BITS}'({path});")
            lines.append(f"    if (value != held[{slot}]) {target}[{number}] = 1'b1;")
            lines.append(f"    held[{slot}] = value;")
            if used:
                lines.append(f"    if (!started || open_before[{number}] || reset_now || reset_before) gated[{slot}] = value;")
                lines.append(f"    if (|({used}) && gated[{slot}] != value) stale_use[{number}] = 1'b1;")
            slot += 1
    lines += [
        "",
        "    if (started) begin",
        "      if (bin >= BINS) begin",
        "        late++;",
        "      end else begin",
        "        cycles[bin]++;",
        "        for (int group = 0; group < GROUPS; group++) begin",
        "          if (open_now[group]) opened[group][bin]++;",
        "          if (exact_change[group] | free_change[group]) changed[group][bin]++;",
        "          // An asynchronous reset changes registers without a clock edge.",
        "          if (!open_before[group] && !reset_now && !reset_before && exact_change[group])",
        "            missed[group][bin]++;",
        "          if (stale_use[group]) stale[group][bin]++;",
        "          if (pin_differs[group]) differ[group][bin]++;",
        "        end",
        "      end",
        "    end",
        "    open_before = open_now;",
        "    reset_before = reset_now;",
        "    started = 1'b1;",
        "  end",
        "",
        "  final begin",
        "    string line;",
        "    $display(\"PROBE groups %0d bins %0d late %0d\", GROUPS, BINS, late);",
    ]
    for number, (label, kind, scope, _, _, members) in enumerate(rows):
        bits = " + ".join(f"$bits({path})" for path, _ in members)
        lines.append(f"    $display(\"PROBE group {number} {label} {kind} {scope} %0d\", {bits});")
    lines += [
        "    for (int bin = 0; bin < BINS; bin++) begin",
        "      if (cycles[bin] != 0) begin",
        "        line = $sformatf(\"PROBE bin %0d %0d\", bin, cycles[bin]);",
        "        for (int group = 0; group < GROUPS; group++) begin",
        "          line = {line, $sformatf(\" %0d %0d %0d %0d %0d\", opened[group][bin], changed[group][bin],",
        "                                  missed[group][bin], stale[group][bin], differ[group][bin])};",
        "        end",
        "        $display(\"%s\", line);",
        "      end",
        "    end",
        "    $display(\"PROBE end\");",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="gate list")
    parser.add_argument("output", help="probe module to write")
    args = parser.parse_args()
    try:
        rows = probe_groups(parse(args.list))
    except (ListError, OSError) as error:
        sys.exit(f"gen_probe: FAIL: {error}")
    with open(args.output, "w") as handle:
        handle.write(write_probe(rows, args.list))
    print(f"gen_probe: {len(rows)} groups, {sum(len(row[5]) for row in rows)} registers -> {args.output}")


if __name__ == "__main__":
    main()
