#!/usr/bin/env python3
"""Sign-off power of the aoa netlist by clock-tree class, by unit and by register group."""

import argparse
import collections
import json
import math
import os
import re
import sys
from decimal import Decimal, Inexact, InvalidOperation, getcontext

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
try:
    from cells_by_unit import unit_of
except ImportError as error:
    print(f"power ledger: FAIL: cannot load unit_of from flow/cells_by_unit.py ({error})")
    sys.exit(1)

# The classes are held to the table's total by equality, so every sum must
# be exact. The values span some twenty decades, and a sum that would still
# need rounding at this precision stops the ledger.
getcontext().prec = 80
getcontext().traps[Inexact] = True

CLOCKS = ("core_clk", "reg_clk")
ADDED = "(added by layout)"
UNGATED = "ungated"

# Masters and pins
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_(s?df[rb]|dllr)")
MACRO = "RM_IHPSG13_"
TIE = ("sg13g2_tiehi", "sg13g2_tielo")
ANTENNA = "sg13g2_antennanp"
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")
BUFFER_INPUT = "A"
GATE_INPUT = "CLK"
GATE_OUTPUT = "GCLK"
FLOP_CLOCK = "CLK"
MACRO_CLOCK = "A_CLK"
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL_INPUTS = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "A_N", "B_N", "C_N",
               "D_N", "S", "S0", "S1", "CLK", "GATE", "GATE_N", "SCE", "SCD", "RESET_B", "SET_B",
               "TE", "TE_B"}
MACRO_OUTPUTS = ("A_DOUT",)

# Instance names, as the area ledger reads them
SPARE_NAME = "spare_"
PORT_NAME = ("input", "output", "port_")
CLOCK_NAME = ("clkbuf", "clkload", "clkinv")
SYNTHESIS_NAME = re.compile(r"_\d+_")
MACRO_ROLES = (("covariance banks", re.compile(r"u_accumulator\.g_bank\[\d+\]\.")),
               ("manifold banks", re.compile(r"u_music\.u_manifold_")),
               ("count/state table", re.compile(r"u_accumulator\.u_sched\.u_table\.")),
               ("eigenvector store", re.compile(r"u_jacobi\.u_store\.")))
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

# Netlist tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>(?:\d+)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[(),;.{}\[\]:=\#])
""", re.S | re.X)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

# Sign-off inputs
TABLE_HEAD = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_START = 'set "::so::activity('
ESCAPE = re.compile(r"\\(.)")
ROW_TOLERANCE = Decimal("1e-5")
ROW_FLOOR = Decimal("1e-15")
FIGURE_TOLERANCE = 1e-9
FIGURES = (("power_mw", "total"), ("internal_power_mw", "internal"),
           ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"))


class LedgerError(Exception):
    pass


class Power:
    def __init__(self):
        self.cells = 0
        self.internal = Decimal(0)
        self.switching = Decimal(0)
        self.leakage = Decimal(0)
        self.total = Decimal(0)

    def add(self, row):
        self.cells += 1
        self.internal += row[0]
        self.switching += row[1]
        self.leakage += row[2]
        self.total += row[3]

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.total += other.total
        return self


def milliwatts(value):
    return f"{value * 1000:.4f}"


def rtl_name(name):
    return name.startswith("u_") or bool(SYNTHESIS_NAME.match(name)) or "$" in name


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_bits = []
        self.widths = {}
        self.names = []
        self.masters = []
        self.pins = []
        self.index = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def fail(self, position, reason):
        line = self.text.count("\n", 0, position) + 1
        raise LedgerError(f"netlist {self.path}: line {line}: {reason}")

    def read(self):
        try:
            with open(self.path) as netlist:
                self.text = netlist.read()
        except OSError as error:
            raise LedgerError(f"cannot read the netlist {self.path} ({error.strerror})")
        except UnicodeDecodeError:
            raise LedgerError(f"netlist {self.path} is not a text file")

        statement = []
        state = "before"
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(position, f"unexpected text {self.text[position:position + 20]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            token = (kind, match.group(kind), match.start())
            if state == "after":
                self.fail(match.start(), "text after endmodule (the ledger reads one flat module)")
            if token[1] == "endmodule" and kind == "name" and not statement:
                if state != "body":
                    self.fail(match.start(), "endmodule outside a module")
                state = "after"
                continue
            statement.append(token)
            if kind == "symbol" and token[1] == ";":
                if state == "before":
                    self.header(statement)
                    state = "body"
                else:
                    self.body(statement)
                statement = []
        if position != len(self.text):
            self.fail(position, f"unexpected text {self.text[position:position + 20]!r}")
        if statement:
            self.fail(statement[0][2], "statement not closed by a semicolon")
        if state != "after":
            raise LedgerError(f"netlist {self.path}: no complete module")
        if not self.names:
            raise LedgerError(f"netlist {self.path}: no instance in module {self.module}")
        del self.text
        self.connect()

    def header(self, tokens):
        if tokens[0][1] != "module" or len(tokens) < 3 or tokens[1][0] not in ("name", "escaped"):
            self.fail(tokens[0][2], "text before the module")
        self.module = tokens[1][1]
        rest = tokens[2:-1]
        if not rest:
            return
        if rest[0][1] != "(" or rest[-1][1] != ")":
            self.fail(tokens[0][2], "module header not understood")
        for kind, value, position in rest[1:-1]:
            if kind in ("name", "escaped"):
                self.ports[value] = None
            elif value != ",":
                self.fail(position, "module header not understood (the ledger reads port names)")

    def body(self, tokens):
        kind, value, position = tokens[0]
        if kind == "name" and value in DECLARATIONS:
            self.declaration(tokens)
        elif kind == "name" and value == "assign":
            self.fail(position, "assign statement (the ledger reads cell instances only)")
        elif kind in ("name", "escaped") and len(tokens) > 2 and \
                tokens[1][0] in ("name", "escaped"):
            self.instance(tokens)
        else:
            self.fail(position, "not an instance or a declaration")

    def declaration(self, tokens):
        direction = tokens[0][1]
        rest = tokens[1:-1]
        bits = None
        if rest and rest[0][1] == "[":
            if len(rest) < 5 or rest[1][0] != "number" or rest[2][1] != ":" or \
                    rest[3][0] != "number" or rest[4][1] != "]":
                self.fail(tokens[0][2], "declaration range not understood")
            bits = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        expect_name = True
        for kind, value, position in rest:
            if expect_name and kind in ("name", "escaped"):
                if bits:
                    self.widths[value] = bits
                if direction in ("input", "output", "inout"):
                    if value not in self.ports:
                        self.fail(position, f"{direction} {value} is not in the module header")
                    self.ports[value] = direction
                expect_name = False
            elif not expect_name and value == ",":
                expect_name = True
            else:
                self.fail(position, "declaration not understood")
        if expect_name:
            self.fail(tokens[0][2], "declaration without a name")

    def instance(self, tokens):
        master, name, position = tokens[0][1], tokens[1][1], tokens[0][2]
        if name in self.index:
            self.fail(position, f"instance {name} declared twice")
        if len(tokens) < 5 or tokens[2][1] != "(" or tokens[-2][1] != ")":
            self.fail(position, f"instance {name}: port list not understood")
        connections = []
        items = tokens[3:-2]
        at = 0
        while at < len(items):
            if items[at][1] != "." or at + 2 >= len(items) or items[at + 1][0] != "name" or \
                    items[at + 2][1] != "(":
                self.fail(items[at][2], f"instance {name}: not a named port connection")
            pin = items[at + 1][1]
            nets, at = self.expression(items, at + 3, name)
            if at >= len(items) or items[at][1] != ")":
                self.fail(position, f"instance {name}: connection of pin {pin} not closed")
            connections.append((pin, nets))
            at += 1
            if at < len(items):
                if items[at][1] != ",":
                    self.fail(items[at][2], f"instance {name}: comma missing after pin {pin}")
                at += 1
        self.index[name] = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(connections)

    def expression(self, items, at, name):
        """Nets of one connection, constants as None, up to the closing parenthesis."""
        if at < len(items) and items[at][1] == ")":
            return [], at
        if at >= len(items):
            self.fail(items[-1][2], f"instance {name}: connection not closed")
        kind, value, position = items[at]
        if kind == "number":
            return [None], at + 1
        if value == "{":
            nets = []
            at += 1
            while True:
                part, at = self.expression(items, at, name)
                nets += part
                if at >= len(items):
                    self.fail(position, f"instance {name}: concatenation not closed")
                if items[at][1] == "}":
                    return nets, at + 1
                if items[at][1] != ",":
                    self.fail(items[at][2], f"instance {name}: concatenation not understood")
                at += 1
        if kind not in ("name", "escaped"):
            self.fail(position, f"instance {name}: connection not understood")
        at += 1
        if at < len(items) and items[at][1] == "[":
            if at + 2 < len(items) and items[at + 1][0] == "number" and items[at + 2][1] == "]":
                return [f"{value}[{int(items[at + 1][1])}]"], at + 3
            if at + 4 < len(items) and items[at + 1][0] == "number" and items[at + 2][1] == ":" \
                    and items[at + 3][0] == "number" and items[at + 4][1] == "]":
                return self.bits(value, int(items[at + 1][1]), int(items[at + 3][1])), at + 5
            self.fail(position, f"instance {name}: select not understood")
        if value in self.widths:
            return self.bits(value, *self.widths[value]), at
        return [value], at

    @staticmethod
    def bits(value, first, last):
        step = 1 if last >= first else -1
        return [f"{value}[{bit}]" for bit in range(first, last + step, step)]

    def connect(self):
        for port, direction in self.ports.items():
            if direction is None:
                raise LedgerError(f"netlist {self.path}: port {port} has no direction")
            bits = self.bits(port, *self.widths[port]) if port in self.widths else [port]
            self.port_bits += bits
            for bit in bits:
                if direction == "input":
                    self.drive(bit, ("port", bit))
                else:
                    self.loads[bit].append((-1, bit))

        for instance, connections in enumerate(self.pins):
            master = self.masters[instance]
            for pin, nets in connections:
                output = self.direction(master, pin, instance) == "output"
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.drive(net, (instance, pin))
                    else:
                        self.loads[net].append((instance, pin))

    def direction(self, master, pin, instance):
        if master.startswith(MACRO):
            if pin.startswith(MACRO_OUTPUTS):
                return "output"
            if pin.startswith("A_"):
                return "input"
        elif pin in CELL_OUTPUTS:
            return "output"
        elif pin in CELL_INPUTS:
            return "input"
        raise LedgerError(f"netlist {self.path}: pin {pin} of {master} ({self.names[instance]}) "
                          f"has no known direction")

    @staticmethod
    def known_pin(master, pin):
        if master.startswith(MACRO):
            return pin.startswith("A_")
        return pin in CELL_OUTPUTS or pin in CELL_INPUTS

    def drive(self, net, source):
        if net in self.driver:
            raise LedgerError(f"netlist {self.path}: net {net} has two drivers")
        self.driver[net] = source

    def output_nets(self, instance, pin):
        for name, nets in self.pins[instance]:
            if name == pin:
                return [net for net in nets if net is not None]
        return []


# Clock connectivity

class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.buffers = {}
        self.gates = {}
        self.flops = {}
        self.macros = {}
        self.other = []
        self.children = collections.defaultdict(list)
        self.direct = collections.defaultdict(collections.Counter)

    def trace(self):
        netlist = self.netlist
        reached = {}
        queue = collections.deque()
        for clock in CLOCKS:
            if netlist.ports.get(clock) != "input":
                raise LedgerError(f"netlist {netlist.path}: no input port {clock}")
            queue.append((clock, clock, UNGATED, None))

        while queue:
            net, clock, region, parent = queue.popleft()
            if net in reached:
                raise LedgerError(f"clock net {net} is reached twice ({reached[net]} and "
                                  f"{clock}, {region})")
            reached[net] = f"{clock}, {region}"
            for instance, pin in netlist.loads.get(net, []):
                if instance < 0:
                    self.other.append((None, pin, clock, region))
                    continue
                master = netlist.masters[instance]
                place = (clock, region)
                if CLOCK_BUFFER.match(master) and pin == BUFFER_INPUT:
                    self.buffers[instance] = place
                    if parent is not None:
                        self.children[parent].append(instance)
                    self.direct[parent]["buffer"] += 1
                    for output in self.outputs(instance):
                        queue.append((output, clock, region, instance))
                elif CLOCK_GATE.match(master) and pin == GATE_INPUT:
                    self.gates[instance] = place
                    self.direct[parent]["gate"] += 1
                    for output in netlist.output_nets(instance, GATE_OUTPUT):
                        queue.append((output, clock, netlist.names[instance], None))
                elif FLOP.match(master) and pin == FLOP_CLOCK:
                    self.flops[instance] = place
                    self.direct[parent]["sink"] += 1
                    if parent is not None:
                        self.children[parent].append(instance)
                elif master.startswith(MACRO) and pin == MACRO_CLOCK:
                    self.macros[instance] = place
                    self.direct[parent]["sink"] += 1
                    if parent is not None:
                        self.children[parent].append(instance)
                else:
                    self.other.append((instance, pin, clock, region))
                    self.direct[parent]["other"] += 1

    def outputs(self, instance):
        nets = []
        for pin, connected in self.netlist.pins[instance]:
            if pin in CELL_OUTPUTS:
                nets += [net for net in connected if net is not None]
        return nets

    def buffer_kind(self, instance):
        # A buffer that drives a flop or macro directly is a leaf, even where
        # it also feeds clock gates
        region = self.buffers[instance][1]
        if region != UNGATED:
            return "below"
        loads = self.direct[instance]
        if loads["sink"]:
            return "leaves"
        if loads["gate"]:
            return "feeds"
        return "trunk"

    def mixed_buffers(self):
        return sum(1 for instance, (_, region) in self.buffers.items()
                   if region == UNGATED and self.direct[instance]["sink"]
                   and self.direct[instance]["gate"])


# Sign-off inputs

def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            head = table.readline().rstrip("\n").split("\t")
            if head != TABLE_HEAD:
                raise LedgerError(f"power table {path}: header is not {' '.join(TABLE_HEAD)}")
            for line_number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise LedgerError(f"power table {path}: line {line_number}: "
                                      f"{len(fields)} fields, not 6")
                name, master = fields[0], fields[1]
                try:
                    values = tuple(Decimal(field) for field in fields[2:])
                except InvalidOperation:
                    raise LedgerError(f"power table {path}: line {line_number}: "
                                      f"not a number in {line.strip()[:120]}")
                if not all(value.is_finite() for value in values) or not name or not master:
                    raise LedgerError(f"power table {path}: line {line_number}: "
                                      f"unparsed row {line.strip()[:120]}")
                if abs(sum(values[:3]) - values[3]) > ROW_TOLERANCE * abs(values[3]) + ROW_FLOOR:
                    raise LedgerError(f"power table {path}: line {line_number}: internal, "
                                      f"switching and leakage do not add up to total_w for {name}")
                if name in rows:
                    raise LedgerError(f"power table {path}: instance {name} listed twice")
                rows[name] = (master, values)
    except OSError as error:
        raise LedgerError(f"cannot read the power table {path} ({error.strerror})")
    except UnicodeDecodeError:
        raise LedgerError(f"power table {path} is not a text file")
    if not rows:
        raise LedgerError(f"power table {path} has no rows")
    return rows


def read_activity(path, netlist):
    densities = {}
    trailer = 0
    try:
        with open(path) as activity:
            for line_number, line in enumerate(activity, 1):
                text = line.strip()
                if not text.startswith(ACTIVITY_START):
                    # The annotation ends with the Tcl that applies it, which
                    # names no pin
                    if text and not text.startswith("#"):
                        trailer += 1
                    continue
                if trailer:
                    raise LedgerError(f"activity {path}: line {line_number}: annotation after "
                                      f"other Tcl")
                match = ACTIVITY.fullmatch(text)
                if not match:
                    raise LedgerError(f"activity {path}: line {line_number}: unparsed "
                                      f"{text[:120]}")
                name = ESCAPE.sub(r"\1", match.group(1))
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise LedgerError(f"activity {path}: line {line_number}: not a number in "
                                      f"{text[:120]}")
                if not (math.isfinite(density) and math.isfinite(duty)) or density < 0:
                    raise LedgerError(f"activity {path}: line {line_number}: bad density or "
                                      f"duty in {text[:120]}")
                if name in densities:
                    raise LedgerError(f"activity {path}: {name} annotated twice")
                densities[name] = density
    except OSError as error:
        raise LedgerError(f"cannot read the activity {path} ({error.strerror})")
    except UnicodeDecodeError:
        raise LedgerError(f"activity {path} is not a text file")
    if not densities:
        raise LedgerError(f"activity {path} has no annotation")

    ports = set(netlist.port_bits)
    unknown = []
    for name in densities:
        if name in ports:
            continue
        # Outputs left open are not in the netlist's port lists, so a pin
        # only has to be one of its master's
        instance, _, pin = name.rpartition(".")
        index = netlist.index.get(instance)
        if index is None or not netlist.known_pin(netlist.masters[index], pin):
            unknown.append(name)
    if unknown:
        raise LedgerError(f"activity {path}: {len(unknown)} names are neither ports nor pins of "
                          f"the netlist, the first {unknown[0]}")
    return densities, trailer


def read_report(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except OSError as error:
        raise LedgerError(f"cannot read the sign-off report {path} ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        raise LedgerError(f"sign-off report {path} has no figures")
    return figures


# Classes

class Ledger:
    def __init__(self, netlist, table, tree, activity):
        self.netlist = netlist
        self.table = table
        self.tree = tree
        self.activity = activity
        self.classes = collections.defaultdict(Power)
        self.units = collections.defaultdict(lambda: collections.defaultdict(Power))
        self.gates = collections.defaultdict(lambda: collections.defaultdict(Power))
        self.by_clock = collections.defaultdict(lambda: collections.defaultdict(Power))
        self.groups = {}
        self.table_sum = Power()
        self.spare_flops = Power()
        self.unnamed_tree = []
        self.named_off_tree = []

    def row(self, instance):
        return self.table[self.netlist.names[instance]][1]

    def match(self):
        names = self.netlist.index
        missing = [name for name in names if name not in self.table]
        extra = [name for name in self.table if name not in names]
        if missing or extra:
            parts = []
            if missing:
                parts.append(f"{len(missing)} netlist instances missing from the power table "
                             f"({', '.join(missing[:5])})")
            if extra:
                parts.append(f"{len(extra)} power table rows naming no netlist instance "
                             f"({', '.join(extra[:5])})")
            raise LedgerError("; ".join(parts))
        for name, index in names.items():
            if self.table[name][0] != self.netlist.masters[index]:
                raise LedgerError(f"instance {name} is {self.netlist.masters[index]} in the "
                                  f"netlist and {self.table[name][0]} in the power table")
        for _, values in self.table.values():
            self.table_sum.add(values)

    def classify(self, instance):
        netlist, tree = self.netlist, self.tree
        name, master = netlist.names[instance], netlist.masters[instance]
        if master.startswith(MACRO):
            for role, pattern in MACRO_ROLES:
                if pattern.match(name):
                    return "macros, " + role
            raise LedgerError(f"macro {name} ({master}) has no role")
        if name.startswith(SPARE_NAME):
            return "spares"
        if master.startswith(PHYSICAL):
            return "physical"
        if master == ANTENNA:
            return "antenna diodes"
        if master in TIE:
            return "tie cells"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if FLOP.match(master):
            if instance not in tree.flops:
                return "flops, no clock"
            clock, region = tree.flops[instance]
            return f"flops, ungated {clock}" if region == UNGATED else "flops, behind gates"
        if instance in tree.buffers:
            return "clock buffers, " + tree.buffer_kind(instance)
        if instance in self.other_instances:
            return "other clock loads"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith("scan"):
            return "scan buffers"
        if name.startswith(PORT_NAME):
            return "port buffers"
        if not rtl_name(name):
            return "timing repair"
        return "logic"

    def sink_unit(self, instance):
        name = self.netlist.names[instance]
        if name.startswith(SPARE_NAME) or not rtl_name(name):
            return ADDED
        return unit_of(name)

    def downstream(self, buffer, memo):
        if buffer in memo:
            return memo[buffer]
        units = collections.Counter()
        for child in self.tree.children[buffer]:
            if child in self.tree.buffers:
                units.update(self.downstream(child, memo))
            else:
                units[self.sink_unit(child)] += 1
        memo[buffer] = units
        return units

    def unit_column(self, instance, cell_class, memo):
        name = self.netlist.names[instance]
        if cell_class in ("clock buffers, leaves", "clock buffers, below"):
            units = self.downstream(instance, memo)
            if not units:
                return ADDED, "clock"
            # Ties go to the first unit by name, to keep the ledger repeatable
            return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0], "clock"
        if cell_class.startswith("flops") and rtl_name(name):
            return unit_of(name), "flops"
        if cell_class == "logic":
            return unit_of(name), "logic"
        if cell_class == "clock gates" and rtl_name(name):
            return unit_of(name), "gates"
        if cell_class.startswith("macros"):
            return unit_of(name), "macros"
        return ADDED, "other"

    def build(self):
        netlist, tree = self.netlist, self.tree
        self.other_instances = {instance for instance, _, _, _ in tree.other
                                if instance is not None}
        memo = {}
        for instance, name in enumerate(netlist.names):
            values = self.row(instance)
            cell_class = self.classify(instance)
            self.classes[cell_class].add(values)
            unit, column = self.unit_column(instance, cell_class, memo)
            self.units[unit][column].add(values)
            self.units[unit]["total"].add(values)

            if instance in tree.buffers:
                clock, region = tree.buffers[instance]
                self.by_clock[clock][tree.buffer_kind(instance)].add(values)
                if region != UNGATED:
                    self.gates[region]["buffers"].add(values)
                if not name.startswith(CLOCK_NAME):
                    self.unnamed_tree.append(name)
            elif name.startswith(CLOCK_NAME):
                self.named_off_tree.append(name)
            if instance in tree.gates:
                self.gates[name]["gate"].add(values)
                self.by_clock[tree.gates[instance][0]]["gates"].add(values)
            if instance in tree.flops:
                clock, region = tree.flops[instance]
                if name.startswith(SPARE_NAME):
                    self.by_clock[clock]["spare flops"].add(values)
                elif region == UNGATED:
                    self.by_clock[clock]["ungated flops"].add(values)
                else:
                    self.gates[region]["flops"].add(values)
                    self.by_clock[clock]["gated flops"].add(values)
            if instance in tree.macros:
                self.by_clock[tree.macros[instance][0]]["macros"].add(values)
            if FLOP.match(netlist.masters[instance]):
                if name.startswith(SPARE_NAME):
                    self.spare_flops.add(values)
                else:
                    self.group(instance, values)
        self.check()

    def group(self, instance, values):
        name = self.netlist.names[instance]
        key = BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))
        group = self.groups.get(key)
        if group is None:
            group = self.groups[key] = {"power": Power(), "places": collections.Counter(),
                                        "flops": []}
        group["power"].add(values)
        group["places"][self.tree.flops.get(instance, ("no clock", "no clock"))] += 1
        group["flops"].append(instance)

    def check(self):
        total = Power()
        for power in self.classes.values():
            total.merge(power)
        unit_total = Power()
        for columns in self.units.values():
            unit_total.merge(columns["total"])
        for label, power in (("classes", total), ("units", unit_total)):
            if (power.cells, power.internal, power.switching, power.leakage, power.total) != \
                    (self.table_sum.cells, self.table_sum.internal, self.table_sum.switching,
                     self.table_sum.leakage, self.table_sum.total):
                raise LedgerError(f"the {label} add up to {power.cells} cells and "
                                  f"{milliwatts(power.total)} mW, the power table to "
                                  f"{self.table_sum.cells} cells and "
                                  f"{milliwatts(self.table_sum.total)} mW")
        if len(self.tree.gates) != sum(1 for master in self.netlist.masters
                                       if CLOCK_GATE.match(master)):
            raise LedgerError("a clock gate of the netlist is reached by no clock")
        grouped = sum(group["power"].cells for group in self.groups.values())
        flops = sum(1 for master in self.netlist.masters if FLOP.match(master))
        if grouped + self.spare_flops.cells != flops:
            raise LedgerError(f"register groups hold {grouped} flops and the spares "
                              f"{self.spare_flops.cells}, the netlist has {flops}")


# Tables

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


CLASS_ROWS = (
    ("flops on the ungated tree", ("flops, ungated core_clk", "flops, ungated reg_clk")),
    ("flops behind clock gates", ("flops, behind gates",)),
    ("flops reached by no clock", ("flops, no clock",)),
    ("clock buffers", ("clock buffers, trunk", "clock buffers, leaves", "clock buffers, feeds",
                       "clock buffers, below")),
    ("clock gates", ("clock gates",)),
    ("other clock loads", ("other clock loads",)),
    ("logic", ("logic",)),
    ("port buffers", ("port buffers",)),
    ("timing repair", ("timing repair",)),
    ("hold buffers", ("hold buffers",)),
    ("scan buffers", ("scan buffers",)),
    ("spares", ("spares",)),
    ("tie cells", ("tie cells",)),
    ("antenna diodes", ("antenna diodes",)),
    ("physical (fill, decap)", ("physical",)),
    ("macros", tuple("macros, " + role for role, _ in MACRO_ROLES)),
)
SUBCLASS_LABELS = {
    "flops, ungated core_clk": "core_clk", "flops, ungated reg_clk": "reg_clk",
    "clock buffers, trunk": "trunk", "clock buffers, leaves": "ungated leaves",
    "clock buffers, feeds": "gate feeds", "clock buffers, below": "below gates",
}


def power_cells(power, total):
    share = f"{100 * float(power.total) / float(total):.1f}" if total else "-"
    return [power.cells, milliwatts(power.internal), milliwatts(power.switching),
            milliwatts(power.leakage), milliwatts(power.total), share]


def known_classes():
    return {cell_class for _, members in CLASS_ROWS for cell_class in members}


class Report:
    def __init__(self, args, ledger, trailer, figures):
        self.args = args
        self.ledger = ledger
        self.trailer = trailer
        self.figures = figures
        self.total = ledger.table_sum.total

    def density(self, name):
        if self.ledger.activity is None:
            return None
        return self.ledger.activity.get(name)

    def frequency(self, clock):
        density = self.density(clock)
        return density / 2 if density else None

    def summary(self):
        args, ledger = self.args, self.ledger
        table = ledger.table_sum
        print(f"Power ledger: {args.label}" if args.label else "Power ledger")
        print()
        rows = [["netlist", args.netlist], ["power table", args.instances],
                ["activity", args.activity or "not given"]]
        if args.report:
            rows.append(["sign-off report", args.report])
        print_table("Inputs", ["input", "path"], rows, left=2)

        rows = [["module", ledger.netlist.module],
                ["instances in the netlist", len(ledger.netlist.names)],
                ["rows of the power table", table.cells],
                ["clock gates reached", len(ledger.tree.gates)]]
        if ledger.activity is not None:
            rows.append(["activity annotations", len(ledger.activity)])
            rows.append(["Tcl lines after the annotation", self.trailer])
            for clock in CLOCKS:
                frequency = self.frequency(clock)
                rows.append([f"{clock} from the activity",
                             f"{frequency / 1e6:.3f} MHz" if frequency else "not annotated"])
        print_table("Netlist and annotation", ["item", "value"], rows, left=2)

        components = table.internal + table.switching + table.leakage
        rows = [["internal_w", milliwatts(table.internal)],
                ["switching_w", milliwatts(table.switching)],
                ["leakage_w", milliwatts(table.leakage)],
                ["internal + switching + leakage", milliwatts(components)],
                ["total_w", milliwatts(table.total)],
                ["total_w less the three columns", f"{(table.total - components) * 1000:.2e}"]]
        head = ["sum of the power table", "mW"]
        if self.figures is not None:
            head.append("sign-off report")
            rows[0].append(self.figure("internal_power_mw"))
            rows[1].append(self.figure("switching_power_mw"))
            rows[2].append(self.figure("leakage_power_mw"))
            rows[3].append("")
            rows[4].append(self.figure("power_mw"))
            rows[5].append("")
        print_table("Power table", head, rows)
        if self.figures is not None:
            self.signoff_groups()

    def figure(self, key):
        value = self.figures.get(key)
        return f"{value:.4f}" if isinstance(value, (int, float)) else "not reported"

    def signoff_groups(self):
        ledger = self.ledger
        classes = ledger.classes

        def pick(*members):
            return sum((classes[member].total for member in members), Decimal(0))

        clock = pick("clock buffers, trunk", "clock buffers, leaves", "clock buffers, feeds",
                     "clock buffers, below", "clock gates")
        sequential = pick("flops, ungated core_clk", "flops, ungated reg_clk",
                          "flops, behind gates", "flops, no clock") + ledger.spare_flops.total
        macros = pick(*(member for member in known_classes() if member.startswith("macros")))
        rest = ledger.table_sum.total - clock - sequential - macros
        rows = []
        differences = []
        for key, label, value in (("clock_power_mw", "clock buffers and gates", clock),
                                  ("sequential_power_mw", "flops, spare flops too", sequential),
                                  ("macro_power_mw", "macros", macros),
                                  ("combinational_power_mw", "all other cells", rest)):
            figure = self.figures.get(key)
            ours = float(value * 1000)
            if isinstance(figure, (int, float)):
                difference = ours - figure
                differences.append(abs(difference) > FIGURE_TOLERANCE * max(abs(figure), 1e-6))
                rows.append([key, f"{figure:.4f}", label, milliwatts(value), f"{difference:.1e}"])
            else:
                rows.append([key, "not reported", label, milliwatts(value), "-"])
        print_table("Sign-off's power groups beside the ledger's classes",
                    ["sign-off figure", "mW", "ledger classes", "mW", "difference"], rows)
        if any(differences):
            print("The ledger's clock connectivity and sign-off's clock network differ, so the "
                  "groups above disagree.")
        elif len(differences) == 4:
            print("The ledger's classes give sign-off's four power groups exactly.")
        print()

    def classes(self):
        ledger = self.ledger
        head = ["class", "cells", "internal", "switching", "leakage", "total", "share %"]
        rows = []
        for label, members in CLASS_ROWS:
            if len(members) == 1:
                rows.append([label] + power_cells(ledger.classes[members[0]], self.total))
                continue
            subtotal = Power()
            for member in members:
                subtotal.merge(ledger.classes[member])
            rows.append([label] + power_cells(subtotal, self.total))
            for member in members:
                sublabel = SUBCLASS_LABELS.get(member, member.split(", ", 1)[1])
                rows.append(["  " + sublabel] + power_cells(ledger.classes[member], self.total))
        rows.append(["total"] + power_cells(ledger.table_sum, self.total))
        print_table("Power by class (mW)", head, rows)
        print(f"Classes come from the clock connectivity of the netlist. A clock buffer that "
              f"drives a flop or macro directly is an ungated leaf, even where it also drives "
              f"clock gates ({ledger.tree.mixed_buffers()} such buffers). Spare flops are in "
              f"spares only.")
        if ledger.unnamed_tree:
            print(f"Clock buffers not named by the clock tree builder: "
                  f"{len(ledger.unnamed_tree)} ({', '.join(sorted(ledger.unnamed_tree)[:8])}).")
        if ledger.named_off_tree:
            print(f"Cells with clock-tree names off the clock tree: {len(ledger.named_off_tree)} "
                  f"({', '.join(sorted(ledger.named_off_tree)[:8])}).")
        print()

    def clocks(self):
        ledger = self.ledger
        kinds = (("trunk", "trunk"), ("leaves", "leaves"), ("feeds", "gate feeds"),
                 ("below", "below gates"), ("gates", "gates"), ("ungated flops", "ungated flops"),
                 ("gated flops", "gated flops"), ("spare flops", "spare flops"))
        groups = [("", 1)] + [(label, 2) for _, label in kinds] + [("macros", 1)]
        head = ["clock"] + ["cells", "mW"] * len(kinds) + ["cells"]
        rows = []
        for clock in CLOCKS:
            values = [clock]
            for kind, _ in kinds:
                power = ledger.by_clock[clock][kind]
                values += [power.cells, milliwatts(power.total)]
            values.append(ledger.by_clock[clock]["macros"].cells)
            rows.append(values)
        print_table("Clock tree by clock", head, rows, groups)

    def gate_table(self):
        ledger = self.ledger
        tree = ledger.tree
        head = ["gate", "clock", "flops", "flops mW", "gate mW", "buffers", "buffers mW",
                "open rate"]
        rows = []
        reasons = set()
        for instance in sorted(tree.gates, key=lambda gate: ledger.netlist.names[gate]):
            name = ledger.netlist.names[instance]
            clock, region = tree.gates[instance]
            powers = ledger.gates[name]
            open_rate, reason = self.open_rate(name, clock)
            if reason:
                reasons.add(reason)
            label = name if region == UNGATED else f"{name} (behind {region})"
            rows.append([label, clock, powers["flops"].cells, milliwatts(powers["flops"].total),
                         milliwatts(powers["gate"].total), powers["buffers"].cells,
                         milliwatts(powers["buffers"].total), open_rate])
        total = {key: Power() for key in ("flops", "gate", "buffers")}
        for powers in ledger.gates.values():
            for key in total:
                total[key].merge(powers[key])
        rows.append(["all gates", "", total["flops"].cells, milliwatts(total["flops"].total),
                     milliwatts(total["gate"].total), total["buffers"].cells,
                     milliwatts(total["buffers"].total), ""])
        print_table("Clock gates", head, rows, left=2)
        print("The open rate is the transition density of the gate's GCLK over that of its "
              "clock port. Buffers are those between the gate and its flops.")
        for reason in sorted(reasons):
            print(f"n/a: {reason}.")
        print()

    def open_rate(self, name, clock):
        if self.ledger.activity is None:
            return "n/a", "no activity file was given"
        port = self.density(clock)
        if not port:
            return "n/a", f"the activity file has no density for the port {clock}"
        density = self.density(f"{name}.{GATE_OUTPUT}")
        if density is None:
            return "n/a", "the activity file has no density for the GCLK pin of these gates"
        return f"{density / port:.4f}", None

    def other_loads(self):
        ledger = self.ledger
        netlist = ledger.netlist
        rows = []
        for instance, pin, clock, region in ledger.tree.other:
            if instance is None:
                rows.append([f"port {pin}", "", "", clock, region])
            else:
                rows.append([netlist.names[instance], netlist.masters[instance], pin, clock,
                             region])
        if rows:
            print_table("Other clock loads", ["instance", "master", "pin", "clock", "region"],
                        rows, left=5)
        else:
            print("Other clock loads: none. Every clock net ends on a buffer, a gate, a flop or "
                  "a macro clock pin.")
            print()

    def units(self):
        ledger = self.ledger
        units = sorted(ledger.units, key=lambda unit: (unit == ADDED, unit))
        columns = ("flops", "logic", "clock", "gates", "macros", "other", "total")
        groups = [("", 1), ("flops", 2)] + [(column, 1) for column in columns[1:]]
        head = ["unit", "cells", "mW"] + ["mW"] * (len(columns) - 1)
        rows = []
        for unit in units + ["total"]:
            if unit == "total":
                powers = collections.defaultdict(Power)
                for columns_of_unit in ledger.units.values():
                    for column in columns:
                        powers[column].merge(columns_of_unit[column])
            else:
                powers = ledger.units[unit]
            rows.append([unit, powers["flops"].cells] +
                        [milliwatts(powers[column].total) for column in columns])
        print_table("Power by unit", head, rows, groups)
        print("Ungated clock leaves and the buffers below the gates are counted with the unit "
              "that holds most of the flops and macros they drive. Other holds the cells added "
              "by layout that drive no flop: the clock trunk and gate feeds, port, repair, hold "
              "and scan buffers, tie cells, spares and fill.")
        print()

    def register_groups(self):
        ledger = self.ledger
        records = []
        for key, group in ledger.groups.items():
            places = group["places"]
            clocks = {clock for clock, _ in places}
            regions = {region for _, region in places}
            clock = clocks.pop() if len(clocks) == 1 else "mixed"
            if regions == {UNGATED}:
                gating = UNGATED
            elif len(regions) == 1:
                gating = next(iter(regions))
            else:
                gating = f"mixed ({len(regions)} regions)"
            mean, largest, annotated = self.toggles(group["flops"])
            records.append({"group": key, "unit": unit_of(key) if rtl_name(key) else ADDED,
                            "clock": clock, "gating": gating, "power": group["power"],
                            "mean": mean, "largest": largest, "annotated": annotated})
        records.sort(key=lambda record: (-record["power"].total, record["group"]))
        self.records = records

        def row(record):
            return [record["group"], record["clock"], record["gating"], record["power"].cells,
                    milliwatts(record["power"].total), self.rate(record["mean"]),
                    self.rate(record["largest"])]

        head = ["register", "clock", "gating", "flops", "mW", "mean Q/cycle", "max Q/cycle"]
        ungated = [record for record in records
                   if record["clock"] == "core_clk" and record["gating"] == UNGATED
                   and record["power"].cells >= 8]
        gated = [record for record in records
                 if record["gating"] not in (UNGATED, "no clock")
                 and not record["gating"].startswith("mixed")][:30]
        mixed = [record for record in records if record["gating"].startswith("mixed")]
        print(f"Register groups: {len(records)} in all, flops grouped by register name with "
              f"the bit index and the register suffix removed. Q/cycle is the transition "
              f"density of Q over the clock frequency from the activity.")
        print()
        print_table(f"Ungated core_clk registers of 8 or more flops ({len(ungated)})", head,
                    [row(record) for record in ungated], left=3)
        print_table(f"Gated registers, the {len(gated)} largest", head,
                    [row(record) for record in gated], left=3)
        if mixed:
            print_table(f"Registers partly gated ({len(mixed)})", head,
                        [row(record) for record in mixed], left=3)

    def toggles(self, flops):
        if self.ledger.activity is None:
            return None, None, 0
        rates = []
        for instance in flops:
            clock = self.ledger.tree.flops.get(instance, (None,))[0]
            frequency = self.frequency(clock) if clock else None
            density = self.density(f"{self.ledger.netlist.names[instance]}.Q")
            if frequency and density is not None:
                rates.append(density / frequency)
        if not rates:
            return None, None, 0
        return sum(rates) / len(rates), max(rates), len(rates)

    @staticmethod
    def rate(value):
        return "n/a" if value is None else f"{value:.4f}"

    def write_groups(self, path):
        head = ["register", "unit", "clock", "gating", "flops", "internal_mw", "switching_mw",
                "leakage_mw", "total_mw", "q_annotated", "mean_q_per_cycle", "max_q_per_cycle"]
        try:
            with open(path, "w") as table:
                table.write("\t".join(head) + "\n")
                for record in self.records:
                    power = record["power"]
                    table.write("\t".join(str(value) for value in [
                        record["group"], record["unit"], record["clock"], record["gating"],
                        power.cells, milliwatts(power.internal), milliwatts(power.switching),
                        milliwatts(power.leakage), milliwatts(power.total), record["annotated"],
                        self.rate(record["mean"]), self.rate(record["largest"])]) + "\n")
        except OSError as error:
            raise LedgerError(f"cannot write the register groups to {path} ({error.strerror})")


def check_figures(figures, table):
    for key, part in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise LedgerError(f"sign-off report has no {key}")
        ours = float(getattr(table, part) * 1000)
        if abs(ours - value) > FIGURE_TOLERANCE * max(abs(value), 1e-6):
            raise LedgerError(f"the power table sums to {ours:.6f} mW of {part} power, the "
                              f"sign-off report gives {value:.6f} mW ({key})")


# Command line

class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise LedgerError(message)


def parse_arguments(argv):
    parser = Parser(description="Sign-off power of a flat netlist by clock-tree class, by unit "
                                "and by register group.")
    parser.add_argument("--netlist", required=True, help="final flat netlist (Verilog)")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--activity", help="sign-off's activity annotation (Tcl)")
    parser.add_argument("--report", help="sign-off's report.json, whose power figures must match "
                                         "the table")
    parser.add_argument("--groups", metavar="FILE", help="write every register group here (TSV)")
    parser.add_argument("--label", default="", help="text for the title")
    return parser.parse_args(argv)


def main(argv):
    try:
        args = parse_arguments(argv)
        netlist = Netlist(args.netlist)
        netlist.read()
        table = read_table(args.instances)
        activity, trailer = read_activity(args.activity, netlist) if args.activity else (None, 0)
        figures = read_report(args.report) if args.report else None

        tree = ClockTree(netlist)
        tree.trace()
        ledger = Ledger(netlist, table, tree, activity)
        ledger.match()
        if figures is not None:
            check_figures(figures, ledger.table_sum)
        ledger.build()
        unknown = set(ledger.classes) - known_classes()
        if unknown:
            raise LedgerError(f"classes without a row: {', '.join(sorted(unknown))}")

        report = Report(args, ledger, trailer, figures)
        report.summary()
        report.classes()
        report.clocks()
        report.other_loads()
        report.gate_table()
        report.units()
        report.register_groups()
        if args.groups:
            report.write_groups(args.groups)
    except LedgerError as error:
        print(f"power ledger: FAIL: {error}")
        return 1
    except Exception as error:
        print(f"power ledger: FAIL: {type(error).__name__}: {error}")
        return 1
    print(f"power ledger: PASS ({ledger.table_sum.cells} instances, "
          f"{milliwatts(ledger.table_sum.total)} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
