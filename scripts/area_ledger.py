#!/usr/bin/env python3
"""Standard-cell area of the aoa netlists by class and by unit, stage beside stage."""

import argparse
import collections
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
try:
    from cells_by_unit import unit_of
except ImportError as error:
    print(f"area ledger: FAIL: cannot load unit_of from flow/cells_by_unit.py ({error})")
    sys.exit(1)

CLASSES = ("clock tree", "flops", "tie", "spares", "hold", "scan", "port buffers", "timing repair",
           "antenna", "logic")
ADDED = "(added by layout)"

CLOCK_NAME = ("clkbuf", "clkload", "clkinv", "sram_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_(s?df[rb]|dllr)")
TIE = ("sg13g2_tiehi", "sg13g2_tielo")
PORT_NAME = ("input", "output", "port_")
ANTENNA = "sg13g2_antennanp"
SPARE_NAME = "spare_"
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")
MACRO = "RM_IHPSG13_"
SYNTHESIS_NAME = re.compile(r"_\d+_")
REPAIR_PREFIX = re.compile(r"(.*?)(?=_?\d|$)")

# Liberty
LIBERTY_CELL = re.compile(r"(?<!\w)cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"(?<!\w)area\s*:\s*\"?([0-9.eE+-]+)")

# Netlist lines, with every escaped identifier first cut down to a single backslash
ESCAPED = re.compile(r"\\\S+")
MODULE = re.compile(r"\s*module\s+([A-Za-z_][\w$]*|\\)")
DECLARATION = re.compile(r"\s*(wire|input|output|inout|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*|\\)\s*\((.*)$")
ESCAPED_NAME = re.compile(r"\s*\S+\s+\\(\S+)")
ENDMODULE = re.compile(r"\s*endmodule\b")
PORT_TEXT = re.compile(r"[\w$\s.,(){}\[\]:'\\;]*")
STATEMENT_TEXT = re.compile(r"[\w$\s.,(){}\[\]:'\\;=~&|^?!+\-*<>%]*")
ADJACENT_NAMES = re.compile(r"[\w$\]\\]\s+[\w$\\]")
PARENTHESIS = re.compile(r"[()]")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")
BLOCK_COMMENT = re.compile(r"/\*.*?\*/")
STAGE = re.compile(r"([A-Za-z0-9][\w.-]*)=(.+)")


class LedgerError(Exception):
    pass


class Unparsed(Exception):
    pass


def read_liberty(paths):
    areas = {}
    for path in paths:
        try:
            with open(path) as liberty:
                text = liberty.read()
        except OSError as error:
            raise LedgerError(f"cannot read Liberty {path} ({error.strerror})")
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise LedgerError(f"no cell in Liberty {path}")
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            name = start.group(1)
            match = LIBERTY_AREA.search(text, start.end(), end)
            if not match:
                raise LedgerError(f"cell {name} has no area in Liberty {path}")
            area = Decimal(match.group(1))
            if name in areas and areas[name] != area:
                raise LedgerError(f"cell {name} has area {areas[name]} in one Liberty file and "
                                  f"{area} in {path}")
            areas[name] = area
    return areas


def rtl_name(name):
    return name.startswith("u_") or bool(SYNTHESIS_NAME.match(name)) or "$" in name


def classify(name, master):
    # Spare cells are their own class, their flops and tie cells too
    if name.startswith(SPARE_NAME):
        return "spares"
    if name.startswith(CLOCK_NAME) or (CLOCK_GATE.match(master) and not name.startswith("u_")):
        return "clock tree"
    if FLOP.match(master):
        return "flops"
    if master in TIE:
        return "tie"
    if name.startswith("hold"):
        return "hold"
    if name.startswith("scan"):
        return "scan"
    if name.startswith(PORT_NAME):
        return "port buffers"

    # Antenna diodes are taken out before the catch-all below, which would
    # otherwise claim every diode the router inserts under its own names
    if master == ANTENNA:
        return "antenna"
    if not rtl_name(name):
        return "timing repair"
    return "logic"


def unit_for(name, cell_class):
    if cell_class == "logic" or (cell_class in ("flops", "tie") and rtl_name(name)):
        return unit_of(name)
    return ADDED


class Ledger:
    def __init__(self, stage, path):
        self.stage = stage
        self.path = path
        self.module = None
        self.instances = 0
        self.cells = collections.Counter()
        self.area = collections.defaultdict(Decimal)
        self.tie_cells = collections.Counter()
        self.tie_area = collections.defaultdict(Decimal)
        self.repair_prefixes = collections.Counter()
        self.unit_cells = collections.Counter()
        self.unit_area = collections.defaultdict(Decimal)
        self.standard_cells = 0
        self.standard_area = Decimal(0)
        self.macro_cells = 0
        self.macro_area = Decimal(0)
        self.macros_without_area = set()
        self.physical_cells = 0
        self.physical_area = Decimal(0)
        self.unknown = {}

    def add(self, name, master, line_number, areas):
        self.instances += 1
        if master.startswith(MACRO):
            self.macro_cells += 1
            if master in areas:
                self.macro_area += areas[master]
            else:
                self.macros_without_area.add(master)
            return
        if master not in areas:
            count, first = self.unknown.get(master, (0, line_number))
            self.unknown[master] = (count + 1, first)
            return
        area = areas[master]
        if master.startswith(PHYSICAL):
            self.physical_cells += 1
            self.physical_area += area
            return

        self.standard_cells += 1
        self.standard_area += area
        cell_class = classify(name, master)
        self.cells[cell_class] += 1
        self.area[cell_class] += area
        if cell_class == "tie":
            self.tie_cells[master] += 1
            self.tie_area[master] += area
        if cell_class == "timing repair":
            self.repair_prefixes[REPAIR_PREFIX.match(name).group(1) or "(no prefix)"] += 1
        unit = unit_for(name, cell_class)
        self.unit_cells[unit] += 1
        self.unit_area[unit] += area

    def check(self):
        where = f"stage {self.stage} ({self.path})"
        if self.unknown:
            masters = ", ".join(f"{master} (first on line {first}, {count} in all)"
                                for master, (count, first) in sorted(self.unknown.items()))
            raise LedgerError(f"{where}: master not in the Liberty files: {masters}")
        class_cells = sum(self.cells[cell_class] for cell_class in CLASSES)
        class_area = sum((self.area[cell_class] for cell_class in CLASSES), Decimal(0))
        if class_cells != self.standard_cells or class_area != self.standard_area:
            raise LedgerError(f"{where}: the classes add up to {class_cells} cells and "
                              f"{class_area} um2, the standard cells to {self.standard_cells} "
                              f"cells and {self.standard_area} um2")
        if sum(self.unit_cells.values()) != self.standard_cells or \
                sum(self.unit_area.values(), Decimal(0)) != self.standard_area:
            raise LedgerError(f"{where}: unit totals differ from the standard-cell total")
        if sum(self.tie_cells.values()) != self.cells["tie"] or \
                sum(self.repair_prefixes.values()) != self.cells["timing repair"]:
            raise LedgerError(f"{where}: tie or timing repair breakdown differs from its class")


def clean_line(raw, in_comment):
    """Line text with escaped identifiers cut down to a backslash and comments removed."""
    text = ESCAPED.sub(r"\\", raw) if "\\" in raw else raw
    if in_comment:
        end = text.find("*/")
        if end < 0:
            return "", True
        text, in_comment = text[end + 2:], False
    if "/" in text:
        text = BLOCK_COMMENT.sub(" ", text)
        start = text.find("/*")
        if start >= 0:
            text, in_comment = text[:start], True
        text = text.split("//", 1)[0]
    if "(*" in text:
        text = ATTRIBUTE.sub(" ", text)
    return text, in_comment


def read_netlist(stage, path, areas):
    ledger = Ledger(stage, path)
    where = f"stage {stage} ({path})"
    try:
        netlist = open(path)
    except OSError as error:
        raise LedgerError(f"{where}: cannot read the netlist ({error.strerror})")

    state = "before"
    in_comment = False
    depth = 0
    with netlist:
        try:
            for line_number, raw in enumerate(netlist, 1):
                text, in_comment = clean_line(raw.rstrip("\n"), in_comment)
                if not text.strip():
                    continue

                # Port list of an instance
                if state == "ports":
                    if not PORT_TEXT.fullmatch(text) or ADJACENT_NAMES.search(text):
                        raise Unparsed("not a port connection")
                    depth, state = close_ports(text, depth, state)
                    continue
                if state == "semicolon":
                    if text.strip() != ";":
                        raise Unparsed("instance not closed by a semicolon")
                    state = "body"
                    continue

                # Module header and declarations, up to their semicolon
                if state in ("header", "declaration"):
                    if not STATEMENT_TEXT.fullmatch(text):
                        raise Unparsed("not part of a declaration")
                    if ";" in text:
                        state = "body"
                    continue

                if state == "before":
                    match = MODULE.match(text)
                    if match:
                        ledger.module = match.group(1)
                        if ledger.module == "\\":
                            ledger.module = ESCAPED_NAME.match(raw).group(1)
                        state = "body" if ";" in text else "header"
                    elif not text.lstrip().startswith("`"):
                        raise Unparsed("text before the module")
                    continue
                if state == "after":
                    if MODULE.match(text):
                        raise Unparsed("a second module (the ledger reads flat netlists)")
                    raise Unparsed("text after endmodule")

                # Module body
                if ENDMODULE.match(text):
                    if text.strip() != "endmodule":
                        raise Unparsed("text after endmodule")
                    state = "after"
                    continue
                if DECLARATION.match(text):
                    if not STATEMENT_TEXT.fullmatch(text):
                        raise Unparsed("not a declaration")
                    state = "body" if ";" in text else "declaration"
                    continue
                match = INSTANCE.match(text)
                if not match:
                    raise Unparsed("not an instance or a declaration")
                master, name, ports = match.groups()
                if name == "\\":
                    name = ESCAPED_NAME.match(raw).group(1)
                if not PORT_TEXT.fullmatch(ports) or ADJACENT_NAMES.search(ports):
                    raise Unparsed("not a port connection")
                ledger.add(name, master, line_number, areas)
                depth, state = close_ports(ports, 1, "ports")
        except Unparsed as reason:
            raise LedgerError(f"{where}: line {line_number}: {reason}: {raw.strip()[:120]}")
        except UnicodeDecodeError:
            raise LedgerError(f"{where}: not a text file")
        except OSError as error:
            raise LedgerError(f"{where}: cannot read the netlist ({error.strerror})")

    if ledger.module is None:
        raise LedgerError(f"{where}: no module")
    if state != "after":
        raise LedgerError(f"{where}: the file ends inside module {ledger.module}")
    if ledger.instances == 0:
        raise LedgerError(f"{where}: no instance in module {ledger.module}")
    ledger.check()
    return ledger


def close_ports(text, depth, state):
    """Follow the parentheses of a port list, to the end of its instance."""
    for match in PARENTHESIS.finditer(text):
        depth += 1 if match.group() == "(" else -1
        if depth == 0:
            if ";" in text[:match.start()]:
                raise Unparsed("semicolon inside a port list")
            rest = text[match.end():].strip()
            if rest == ";":
                return 0, "body"
            if rest == "":
                return 0, "semicolon"
            raise Unparsed("text after the port list")
    if ";" in text:
        raise Unparsed("semicolon inside a port list")
    return depth, state


# Tables

def whole(area):
    return f"{area:.0f}"


def change(last, reference):
    delta = last - reference
    if reference == 0:
        percent = "-" if last == 0 else "new"
    else:
        percent = f"{100 * delta / reference:+.1f}%"
    return [f"{round(delta):+d}" if round(delta) else "0", percent]


def print_table(title, head, rows, groups=None, left=1):
    """Columns padded to their widest entry, with optional headings over groups of columns."""
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    column = 0
    for text, span in groups or []:
        extra = max(0, len(text) - sum(widths[column:column + span]) - 2 * (span - 1))
        for offset in range(span):
            widths[column + offset] += extra // span + (offset < extra % span)
        column += span

    def line(values, spans):
        cells = []
        column = 0
        for value, span in zip(values, spans):
            width = sum(widths[column:column + span]) + 2 * (span - 1)
            cells.append(str(value).ljust(width) if column < left else str(value).rjust(width))
            column += span
        return "  ".join(cells).rstrip()

    print(title)
    print()
    if groups:
        print(line([text for text, _ in groups], [span for _, span in groups]))
    for row in [head] + rows:
        print(line(row, [1] * len(row)))
    print()


def class_table(ledgers, reference):
    last = ledgers[-1]
    groups = [("", 1)] + [(ledger.stage, 2) for ledger in ledgers]
    head = ["class"] + ["cells", "um2"] * len(ledgers)
    if reference:
        groups.append((f"{last.stage} against {reference.stage}", 2))
        head += ["um2", "%"]

    def row(label, pick):
        values = [label]
        for ledger in ledgers:
            cells, area = pick(ledger)
            values += [cells, whole(area) if area is not None else "-"]
        if reference:
            last_area, reference_area = pick(last)[1], pick(reference)[1]
            if last_area is not None and reference_area is not None:
                values += change(last_area, reference_area)
            else:
                values += ["-", "-"]
        return values

    rows = []
    for cell_class in CLASSES:
        rows.append(row(cell_class, lambda ledger: (ledger.cells[cell_class],
                                                    ledger.area[cell_class])))
        if cell_class == "tie":
            for master in TIE:
                rows.append(row("  " + master.replace("sg13g2_", ""),
                                lambda ledger: (ledger.tie_cells[master], ledger.tie_area[master])))
    rows.append(row("standard cells", lambda ledger: (ledger.standard_cells,
                                                      ledger.standard_area)))
    rows.append(row("macros", lambda ledger: (
        ledger.macro_cells, None if ledger.macros_without_area else ledger.macro_area)))
    rows.append(row("physical only", lambda ledger: (ledger.physical_cells,
                                                     ledger.physical_area)))
    print_table("Standard-cell area by class", head, rows, groups)


def prefix_table(ledgers):
    prefixes = sorted(set().union(*(ledger.repair_prefixes for ledger in ledgers)),
                      key=lambda prefix: (-ledgers[-1].repair_prefixes[prefix], prefix))
    if not prefixes:
        return
    head = ["name prefix"] + [ledger.stage for ledger in ledgers]
    rows = [[prefix] + [ledger.repair_prefixes[prefix] for ledger in ledgers]
            for prefix in prefixes]
    rows.append(["timing repair"] + [ledger.cells["timing repair"] for ledger in ledgers])
    print_table("Timing repair cells by name prefix", head, rows)


def unit_table(ledgers, reference):
    last = ledgers[-1]
    units = sorted(set().union(*(ledger.unit_cells for ledger in ledgers)),
                   key=lambda unit: (unit == ADDED, unit))
    groups = [("", 1)] + [(ledger.stage, 1) for ledger in ledgers]
    head = ["unit"] + ["um2"] * len(ledgers)
    if reference:
        groups.append((f"{last.stage} against {reference.stage}", 2))
        head += ["um2", "%"]
    rows = []
    for unit in units + ["total"]:
        if unit == "total":
            areas = [ledger.standard_area for ledger in ledgers]
            reference_area = reference.standard_area if reference else None
        else:
            areas = [ledger.unit_area[unit] for ledger in ledgers]
            reference_area = reference.unit_area[unit] if reference else None
        values = [unit] + [whole(area) for area in areas]
        if reference:
            values += change(areas[-1], reference_area)
        rows.append(values)
    print_table("Standard-cell area by unit", head, rows, groups)


def report(ledgers, liberty, reference_stage):
    reference = next((ledger for ledger in ledgers if ledger.stage == reference_stage), None)
    head = ["stage", "netlist", "module", "instances"]
    rows = [[ledger.stage, ledger.path, ledger.module, ledger.instances] for ledger in ledgers]
    print_table("Netlists", head, rows, left=3)
    for path in liberty:
        print(f"Liberty: {path}")
    print()

    class_table(ledgers, reference)
    prefix_table(ledgers)
    unit_table(ledgers, reference)
    missing = set().union(*(ledger.macros_without_area for ledger in ledgers))
    if missing:
        print(f"Macro area is not shown, because no Liberty file was given for "
              f"{', '.join(sorted(missing))}.")


# Command line

class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise LedgerError(message)


def parse_arguments(argv):
    parser = Parser(description="Standard-cell area of flat netlists by class and by unit.")
    parser.add_argument("--liberty", action="append", required=True, metavar="LIB",
                        help="Liberty file with the cell areas (repeat for more)")
    parser.add_argument("--reference", metavar="STAGE",
                        help="stage to compare the last stage against")
    parser.add_argument("stages", nargs="+", metavar="STAGE=NETLIST")
    args = parser.parse_intermixed_args(argv)

    stages = []
    for argument in args.stages:
        match = STAGE.fullmatch(argument)
        if not match:
            raise LedgerError(f"malformed stage argument '{argument}' (want STAGE=NETLIST)")
        if match.group(1) in (stage for stage, _ in stages):
            raise LedgerError(f"stage {match.group(1)} given twice")
        stages.append(match.groups())
    if args.reference and args.reference not in (stage for stage, _ in stages):
        raise LedgerError(f"reference stage {args.reference} is not among the stages")
    return args, stages


def main(argv):
    try:
        args, stages = parse_arguments(argv)
        areas = read_liberty(args.liberty)
        ledgers = [read_netlist(stage, path, areas) for stage, path in stages]
        report(ledgers, args.liberty, args.reference)
    except LedgerError as error:
        print(f"area ledger: FAIL: {error}")
        return 1
    except Exception as error:
        print(f"area ledger: FAIL: {type(error).__name__}: {error}")
        return 1
    print(f"area ledger: PASS ({len(ledgers)} stages)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
