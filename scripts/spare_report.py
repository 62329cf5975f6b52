#!/usr/bin/env python3
"""Spare cells of a layout: count and area, reach, ties, clock, reset and scan, and their sameness in the production revision."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from def_layout import FILL, read_cells, read_def

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"

# Cells that a scan path, or a clock or reset tree, may pass through
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BANK = re.compile(r"^u_accumulator\..*bank[^0-9]*([0-9]+)")
MANIFOLD = re.compile(r"^u_music\..*manifold[^.]*?_?([ab01])(\.|\]|$)", re.I)
BANDS = ("south", "center", "north", "corridor")
# DEF has no FIRM status: the database writes firm and locked cells as FIXED.
KEPT_STATUS = "FIXED"


class Failure(Exception):
    pass


class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text)
        self.lines.append(text)


def read_settings(path):
    """Top-level 'set name value' commands of a Tcl settings file, braced values as word lists."""
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[match.group(1)] = text[start + 1:end].split()
        else:
            values[match.group(1)] = text[start:].split(None, 1)[0]
    return values


def setting(values, name, kind=str):
    if name not in values:
        raise Failure(f"the settings give no {name}")
    value = values[name]
    try:
        if kind is dict:
            if not isinstance(value, list) or len(value) % 2:
                raise ValueError
            return dict(zip(value[::2], value[1::2]))
        if kind is list:
            return value if isinstance(value, list) else [value]
        return kind(value)
    except ValueError:
        raise Failure(f"the setting {name} is not a {kind.__name__}: {value}") from None


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def table(out, header, rows, indent="  "):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            numeric = column and re.match(r"^-?[\d,.]+%?$", text)
            cells.append(text.rjust(widths[column]) if numeric else text.ljust(widths[column]))
        out(indent + "  ".join(cells).rstrip())


class Netlist:
    """Connections of a DEF with the directions of the LEF's pins."""

    def __init__(self, layout, views):
        self.layout = layout
        self.views = views
        self.masters = {name: cell.master for name, cell in layout.components.items()}
        self.nets = layout.nets
        self.pin_net = {}
        self.port_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(inst, pin)] = net
        self.port_direction = {}
        for name, statement in layout.pins.items():
            match = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            self.port_direction[name] = match.group(1) if match else None
        self.source_cache = {}

    def pins(self, inst, direction):
        pins = self.views.pins.get(self.masters[inst], {})
        return sorted(pin for pin, view in pins.items()
                      if view["direction"] == direction and view["use"] not in ("POWER", "GROUND"))

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        return self.views.pins.get(self.masters.get(inst), {}).get(pin, {}).get("direction") == "OUTPUT"

    def drivers(self, net):
        return [connection for connection in self.nets.get(net, []) if self.is_output(*connection)]

    def loads(self, net):
        return [connection for connection in self.nets.get(net, []) if not self.is_output(*connection)]

    def source(self, net, allowed):
        """The port behind a net through cells whose master matches allowed: the port, the cells
        passed, and else the reason and the cell that stopped the search."""
        passed = []
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, f"{net} has {len(drivers)} drivers", None
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, passed, None, None
            master = self.masters[inst]
            if not allowed.match(master):
                return None, passed, f"{inst} ({master}) drives {net}", inst
            inputs = self.pins(inst, "INPUT")
            if len(inputs) != 1 or (inst, inputs[0]) not in self.pin_net:
                return None, passed, f"{inst} ({master}) has no single connected input", inst
            passed.append(inst)
            net = self.pin_net[(inst, inputs[0])]
        return None, passed, f"no port within 64 cells of {net}", None

    def source_port(self, net, allowed=PASS_THROUGH):
        if net not in self.source_cache:
            self.source_cache[net] = self.source(net, allowed)[0]
        return self.source_cache[net]


class Spare:
    def __init__(self, cell, island, kind, centre):
        self.cell = cell
        self.name = cell.name
        self.island = island
        self.kind = kind
        self.centre = centre
        self.band = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the revision")
    parser.add_argument("production", nargs="?", help="DEF of the production revision, whose spares must be the same")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes and pins")
    parser.add_argument("--settings", default=str(SETTINGS), help="layout settings with the spare cells and their rule")
    parser.add_argument("--rule", type=float, help="largest distance in um from a standard cell to a spare of each type")
    parser.add_argument("--out", help="text file that takes the same report")
    parser.add_argument("--used", help="a metal-only change's table of moved pins, whose spares count as used")
    arguments = parser.parse_args()

    out = Output()
    try:
        faults = report(arguments, out)
    except Failure as failure:
        faults = [str(failure)]
    except (OSError, UnicodeDecodeError) as error:
        faults = [f"cannot read: {error}"]
    except Exception as error:
        faults = [f"the report broke off: {type(error).__name__}: {error}"]
    if faults:
        out(f"spare report: FAIL: {'; '.join(faults)}")
    else:
        out("spare report: PASS")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(out.lines) + "\n")
    sys.exit(1 if faults else 0)


def read_layout(path, views, label):
    layout = read_def(path, nets=True)
    if not layout.complete:
        raise Failure(f"the {label} DEF {path} has no END DESIGN")
    if layout.unparsed:
        section, text = layout.unparsed[0]
        raise Failure(f"the {label} DEF has lines it cannot read ({len(layout.unparsed)}), the first in {section}: {text[:120]}")
    if not layout.units or not layout.rows or not layout.components or not layout.nets:
        raise Failure(f"the {label} DEF lacks units, rows, components or nets")
    for section, found in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if layout.declared.get(section) != len(found):
            raise Failure(f"the {label} DEF declares {layout.declared.get(section)} {section} and holds {len(found)}")
    unknown = sorted({cell.master for cell in layout.components.values() if cell.master not in views.sizes})
    if unknown:
        raise Failure(f"the LEF views lack {', '.join(unknown[:5])}")
    joined = set()
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if (inst, pin) in joined:
                raise Failure(f"the {label} DEF joins {inst} {pin} to more than one net, one of them {net}")
            joined.add((inst, pin))
            if inst == "PIN" and pin not in layout.pins:
                raise Failure(f"the {label} DEF's net {net} names the port {pin}, which PINS lacks")
            if inst != "PIN" and inst not in layout.components:
                raise Failure(f"the {label} DEF's net {net} names the instance {inst}, which COMPONENTS lacks")
    return layout


def box(cell, views, units):
    width, height = views.sizes[cell.master]
    if cell.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell.x, cell.y, cell.x + round(width * units), cell.y + round(height * units)


def report(arguments, out):
    faults = []
    settings = read_settings(arguments.settings)
    prefix = setting(settings, "spare_prefix")
    spare_cells = setting(settings, "spare_cells", dict)
    spare_tie = setting(settings, "spare_tie")
    spare_ties = setting(settings, "spare_ties", int)
    tie_cells = set(setting(settings, "tie_cells", list))
    tie_fanout = setting(settings, "tie_fanout", int)
    band_clock = setting(settings, "spare_band_clock", dict)
    bank_masters = {setting(settings, "bank_master"), setting(settings, "manifold_master")}
    manifold_master = setting(settings, "manifold_master")
    scan_gate = setting(settings, "scan_gate")
    rule = arguments.rule if arguments.rule is not None else setting(settings, "spare_rule", float)
    kinds = list(spare_cells) + ["tie"]
    masters = dict(spare_cells, tie=spare_tie)

    views = read_cells(arguments.lef)
    if not views.sizes or not views.blocks:
        raise Failure("the LEF views hold no cells or no macros")
    layout = read_layout(arguments.layout, views, "revision's")
    units = layout.units
    out(f"spare report of {arguments.layout}")
    out()

    # Spares by name
    name_pattern = re.compile("^" + re.escape(prefix) + r"(\w+?)_(" + "|".join(map(re.escape, spare_cells)) + r"|tie_\d+)$")
    spares = {}
    misnamed = []
    for name, cell in layout.components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.match(name)
        if not match:
            misnamed.append(name)
            continue
        x1, y1, x2, y2 = box(cell, views, units)
        kind = "tie" if match.group(2).startswith("tie_") else match.group(2)
        spares[name] = Spare(cell, match.group(1), kind, ((x1 + x2) / 2, (y1 + y2) / 2))
    if not spares:
        raise Failure(f"no instance is named {prefix}*")
    if misnamed:
        faults.append(f"{len(misnamed)} spares whose names give no island and no type of the settings, such as {misnamed[0]}")
    # Spares that a metal-only change took, from its table of moved pins
    used = {}
    if arguments.used:
        for line in Path(arguments.used).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise Failure(f"{arguments.used}: a row without four fields: {line}")
            inst, pin, _, new_net = fields
            if inst.startswith(prefix):
                if inst not in spares:
                    faults.append(f"the change's table names {inst}, which is not a spare of this layout")
                    continue
                used.setdefault(inst, []).append((pin, new_net))
    islands = defaultdict(list)
    for spare in spares.values():
        islands[spare.island].append(spare)
    island_order = sorted(islands, key=lambda island: (not island.isdigit(), int(island) if island.isdigit() else 0, island))

    # Bands from the macros and the corridor region
    macros = {name: cell for name, cell in layout.components.items() if cell.master in views.blocks}
    banks = [box(cell, views, units) for name, cell in macros.items() if cell.master in bank_masters and BANK.match(name)]
    manifolds = [box(cell, views, units) for name, cell in macros.items() if cell.master == manifold_master and MANIFOLD.match(name)]
    corridor = layout.regions.get("corridor")
    if not banks or not manifolds or not corridor:
        raise Failure(f"the DEF gives {len(banks)} covariance banks, {len(manifolds)} manifold banks "
                      f"and {'a' if corridor else 'no'} corridor region, so the bands are unknown")
    south_top = max(bank[3] for bank in banks)
    north_bottom = min(manifold[1] for manifold in manifolds)

    def band_of(x, y):
        if y < south_top:
            return "south"
        if y < north_bottom:
            return "center"
        if any(x1 <= x <= x2 for x1, _, x2, _ in corridor):
            return "corridor"
        return "north"

    for spare in spares.values():
        spare.band = band_of(*spare.centre)
    island_band = {}
    for island, members in islands.items():
        bands = Counter(spare.band for spare in members)
        island_band[island] = bands.most_common(1)[0][0]
        if len(bands) > 1:
            faults.append(f"island {island} spans the bands {', '.join(sorted(bands))}")

    # 1. Count and area
    area = {name: views.sizes[cell.master][0] * views.sizes[cell.master][1] for name, cell in layout.components.items()}
    standard = [name for name, cell in layout.components.items() if cell.master not in views.blocks and not FILL.match(cell.master)]
    standard_area = sum(area[name] for name in standard)
    macro_area = sum(area[name] for name in macros)
    spare_area = sum(area[name] for name in layout.components if name.startswith(prefix))
    x_low = min(row[0] for row in layout.rows)
    x_high = max(row[0] + row[3] * row[4] for row in layout.rows)
    y_low = min(row[1] for row in layout.rows)
    steps = {row[4] for row in layout.rows}
    heights = {round(height * units) for width, height in views.sites.values() if round(width * units) in steps}
    if len(heights) != 1:
        raise Failure(f"the LEF views give {len(heights)} site heights for the rows' steps")
    row_height = heights.pop()
    y_high = max(row[1] for row in layout.rows) + row_height
    core_area = (x_high - x_low) * (y_high - y_low) / units ** 2
    utilization = 100 * (standard_area + macro_area) / core_area

    out("Spares by type")
    rows = []
    for kind in kinds:
        members = [spare for spare in spares.values() if spare.kind == kind]
        found = sorted({spare.cell.master for spare in members})
        rows.append([kind, masters[kind], ", ".join(found) or "-", len(members), f"{sum(area[spare.name] for spare in members):,.2f}"])
        wrong = [spare for spare in members if spare.cell.master != masters[kind]]
        if wrong:
            faults.append(f"{len(wrong)} {kind} spares are not {masters[kind]}, such as {wrong[0].name} ({wrong[0].cell.master})")
    if misnamed:
        rows.append(["unnamed", "", ", ".join(sorted({layout.components[name].master for name in misnamed})), len(misnamed),
                     f"{sum(area[name] for name in misnamed):,.2f}"])
    rows.append(["all", "", "", len(spares) + len(misnamed), f"{spare_area:,.2f}"])
    table(out, ["type", "settings", "found", "count", "area (um2)"], rows)
    out()

    out("Spares by island")
    rows = []
    lacking = []
    for island in island_order:
        members = islands[island]
        found = Counter(spare.kind for spare in members)
        missing = [kind for kind in spare_cells if not found[kind]]
        if found["tie"] < spare_ties:
            missing.append(f"{spare_ties - found['tie']} tie")
        if missing:
            lacking.append(f"island {island} lacks {', '.join(missing)}")
        anchor = min(members, key=lambda spare: (spare.kind != "flop", spare.cell.x))
        taken = [spare.kind for spare in members if spare.name in used]
        rows.append([island, island_band[island], f"({anchor.cell.x / units:.2f}, {anchor.cell.y / units:.2f})",
                     len(members), f"{sum(area[spare.name] for spare in members):,.2f}", ", ".join(missing) or "-"]
                    + ([", ".join(taken) or "-"] if used else []))
    table(out, ["island", "band", "place (um)", "cells", "area (um2)", "lacking"] + (["used"] if used else []), rows)
    faults += lacking
    out()

    out("Area")
    table(out, ["", "um2", "share"], [
        ["standard cells without fill", f"{standard_area:,.0f}", ""],
        ["spares", f"{spare_area:,.0f}", f"{100 * spare_area / standard_area:.2f}% of standard cells"],
        ["macros", f"{macro_area:,.0f}", ""],
        [f"core, from the DEF's rows ({(x_high - x_low) / units:.2f} x {(y_high - y_low) / units:.2f} um)", f"{core_area:,.0f}", ""],
        ["utilization", "", f"{utilization:.2f}%, of which spares {100 * spare_area / core_area:.3f} point"],
    ])
    out()

    # 2. Reach
    cells_by_band = defaultdict(list)
    for name in standard:
        if name.startswith(prefix):
            continue
        x1, y1, x2, y2 = box(layout.components[name], views, units)
        cells_by_band[band_of((x1 + x2) / 2, (y1 + y2) / 2)].append((name, (x1 + x2) / 2, (y1 + y2) / 2))
    out(f"Bands: south below {south_top / units:.2f} um (top of {len(banks)} covariance banks), center below "
        f"{north_bottom / units:.2f} um (foot of {len(manifolds)} manifold banks), corridor from the region "
        + ", ".join(f"{x1 / units:.2f} to {x2 / units:.2f} um" for x1, _, x2, _ in corridor))
    band_rows = [[band, len(cells_by_band[band]), sum(1 for island in islands if island_band[island] == band)] for band in BANDS]

    rows = []
    beyond = defaultdict(list)
    worst = (0.0, "-", "-")
    band_largest = defaultdict(float)
    for kind in kinds:
        if kind == "tie":
            continue
        distances = []
        farthest = (0.0, "-")
        for band in BANDS:
            cells = cells_by_band[band]
            targets = [spare.centre for spare in spares.values()
                       if spare.kind == kind and spare.band == band and spare.name not in used]
            if not cells:
                continue
            if not targets:
                faults.append(f"the {band} band has {len(cells)} standard cells and no {kind} spare")
                continue
            for name, x, y in cells:
                distance = min(abs(x - target_x) + abs(y - target_y) for target_x, target_y in targets) / units
                distances.append(distance)
                if distance > rule:
                    beyond[kind].append(name)
                if distance > farthest[0]:
                    farthest = (distance, name)
                band_largest[band] = max(band_largest[band], distance)
        if not distances:
            rows.append([kind, "-", "-", "-", "-", "no standard cell is served"])
            faults.append(f"no standard cell has a {kind} spare in its band")
            continue
        largest = max(distances)
        rows.append([kind, f"{largest:.1f}", f"{percentile(distances, 0.95):.1f}", len(distances), len(beyond[kind]), farthest[1]])
        if largest > worst[0]:
            worst = (largest, farthest[1], kind)
    table(out, ["band", "standard cells", "islands", "largest (um)"],
          [row + [f"{band_largest[row[0]]:.1f}" if row[0] in band_largest else "-"] for row in band_rows])
    out()

    out(f"Distance from a standard cell's centre to the nearest {'free ' if used else ''}spare of each type in its band "
        f"(Manhattan, rule {rule:g} um)")
    table(out, ["type", "largest (um)", "95th pct. (um)", "cells", "beyond rule", "farthest cell"], rows)
    far_cells = sorted(set(name for names in beyond.values() for name in names))
    if far_cells and used:
        # After a change the cover of the free spares is reported, not judged:
        # it tells the next change where its spares lie farther than the rule.
        out(f"  The cover of the free spares no longer holds for {len(far_cells)} cells: "
            + ", ".join(f"{kind} {len(names)}" for kind, names in beyond.items() if names)
            + f"; the farthest is {worst[1]} at {worst[0]:.1f} um from its {worst[2]} spare")
        for kind, names in beyond.items():
            if names:
                xs = [layout.components[name].x / units for name in names]
                ys = [layout.components[name].y / units for name in names]
                out(f"    {kind}: {len(names)} cells between ({min(xs):.0f}, {min(ys):.0f}) and ({max(xs):.0f}, {max(ys):.0f}) um")
    elif far_cells:
        out(f"  {len(far_cells)} cells lie beyond the rule for some type: " + ", ".join(far_cells))
        faults.append(f"{len(far_cells)} cells lie farther than {rule:g} um from a spare of some type ("
                      + ", ".join(f"{kind} {len(names)}" for kind, names in beyond.items())
                      + f"), the farthest {worst[1]} at {worst[0]:.1f} um from its {worst[2]} spare")
    out()

    # 3. Connections
    netlist = Netlist(layout, views)
    checks = defaultdict(list)
    counted = Counter()

    def tie_driver(net, island):
        drivers = netlist.drivers(net) if net else []
        if len(drivers) != 1 or drivers[0][0] == "PIN" or netlist.masters[drivers[0][0]] not in tie_cells:
            return "no tie cell drives it"
        tie = spares.get(drivers[0][0])
        if tie is None or tie.island != island:
            return f"the tie cell {drivers[0][0]} is not island {island}'s"
        return None

    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        if spare.kind == "tie":
            outputs = netlist.pins(spare.name, "OUTPUT")
            net = netlist.pin_net.get((spare.name, outputs[0])) if len(outputs) == 1 else None
            counted["tie nets"] += 1
            freed = used and any(other.island == spare.island and other.name in used for other in spares.values())
            if net is None:
                if not freed:
                    checks["tie nets"].append(f"{spare.name} drives no net")
                continue
            loads = netlist.loads(net)
            strangers = [inst for inst, _ in loads if inst not in spares or spares[inst].island != spare.island]
            if not net.startswith(prefix):
                checks["tie nets"].append(f"{spare.name} drives {net}, not a net of the spares")
            if strangers:
                checks["tie nets"].append(f"{spare.name} drives {strangers[0]}, which is not a spare of island {spare.island}")
            if len(loads) > tie_fanout:
                checks["tie nets"].append(f"{spare.name} drives {len(loads)} inputs, more than {tie_fanout}")
            continue
        if spare.name in used:
            continue
        tied = netlist.pins(spare.name, "INPUT") if spare.kind != "flop" else ["D"]
        for pin in tied:
            counted["inputs on tie nets"] += 1
            net = netlist.pin_net.get((spare.name, pin))
            problem = "it is open" if net is None else tie_driver(net, spare.island)
            if problem:
                checks["inputs on tie nets"].append(f"{spare.name} {pin} is on {net or 'no net'}, not a tie net: {problem}")
        if spare.kind == "flop":
            continue
        for pin in netlist.pins(spare.name, "OUTPUT"):
            counted["gate outputs open"] += 1
            net = netlist.pin_net.get((spare.name, pin))
            loads = netlist.loads(net) if net else []
            if loads:
                checks["gate outputs open"].append(f"{spare.name} {pin} drives {len(loads)} loads on {net}, such as {' '.join(loads[0])}")

    # Reset trees
    # Repair may give a few spare flops a reset buffer of their own, so the
    # tree is followed up through buffers and inverters to its root, and the
    # other flops are counted on the whole tree below that root.
    reset_trees = {}

    def reset_tree(net):
        root = net
        for _ in range(64):
            drivers = netlist.drivers(root)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not BUFFERS.match(netlist.masters[drivers[0][0]]):
                break
            inputs = netlist.pins(drivers[0][0], "INPUT")
            upstream = netlist.pin_net.get((drivers[0][0], inputs[0])) if len(inputs) == 1 else None
            if upstream is None:
                break
            root = upstream
        if root not in reset_trees:
            drivers = netlist.drivers(root)
            others = 0
            queue, seen = [root], {root}
            while queue:
                for inst, pin in netlist.loads(queue.pop()):
                    if inst == "PIN":
                        continue
                    if pin == "RESET_B" and not inst.startswith(prefix):
                        others += 1
                    elif BUFFERS.match(netlist.masters[inst]):
                        outputs = netlist.pins(inst, "OUTPUT")
                        following = netlist.pin_net.get((inst, outputs[0])) if len(outputs) == 1 else None
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
            reset_trees[root] = (root, drivers[0] if len(drivers) == 1 else None, others)
        return reset_trees[root]

    # Flops: clock, reset, scan enable
    flops = [spare for island in island_order for spare in islands[island] if spare.kind == "flop"]
    flop_rows = {}
    for flop in flops:
        name = flop.name
        clock = "-"
        counted["clock through the tree"] += 1
        net = netlist.pin_net.get((name, "CLK"))
        wanted = band_clock.get(island_band[flop.island], "core_clk")
        if net is None:
            checks["clock through the tree"].append(f"{name} CLK is open")
        else:
            port, passed, problem, blocker = netlist.source(net, BUFFERS)
            if blocker and CLOCK_GATE.match(netlist.masters[blocker]):
                checks["clock through the tree"].append(f"{name} CLK is behind the clock gate {blocker}")
            elif problem:
                checks["clock through the tree"].append(f"{name} CLK on {net}: {problem}")
            elif not passed:
                checks["clock through the tree"].append(f"{name} CLK is on the port net {net} of {port}, with no clock tree")
            elif port not in ("core_clk", "reg_clk"):
                checks["clock through the tree"].append(f"{name} CLK comes from port {port}")
            elif port != wanted:
                checks["clock through the tree"].append(f"{name} in the {island_band[flop.island]} band is clocked from {port}, not {wanted}")
            clock = f"{port or '?'} after {len(passed)}"

        counted["reset on a reset net"] += 1
        reset = netlist.pin_net.get((name, "RESET_B"))
        root = "-"
        if reset is None:
            checks["reset on a reset net"].append(f"{name} RESET_B is open")
        else:
            root, driver, others = reset_tree(reset)
            if driver is None:
                checks["reset on a reset net"].append(f"{name} RESET_B is on {reset}, whose tree from {root} has no single driver")
            elif driver[0] != "PIN" and netlist.masters[driver[0]] in tie_cells:
                checks["reset on a reset net"].append(f"{name} RESET_B is on {reset}, which the tie cell {driver[0]} drives")
            elif not others:
                checks["reset on a reset net"].append(f"{name} RESET_B is on {reset}, whose tree from {root} resets no other flop")
            root = f"{root} ({others})"

        counted["scan enable from scan_en"] += 1
        enable = netlist.pin_net.get((name, "SCE"))
        if enable is None or netlist.source_port(enable) != "scan_en":
            checks["scan enable from scan_en"].append(f"{name} SCE is on {enable or 'no net'}, not the scan_en tree")
        flop_rows[name] = [name, island_band[flop.island], clock, root]

    # Scan chains
    scan_flops = {inst for inst, master in netlist.masters.items() if "SCD" in views.pins.get(master, {})}
    gate_inputs = [pin for pin, view in views.pins.get(scan_gate, {}).items() if view["direction"] == "INPUT"]
    gate_outputs = [pin for pin, view in views.pins.get(scan_gate, {}).items() if view["direction"] == "OUTPUT"]

    def scan_step(net):
        """Scan inputs and scan_out gates reached from a net through buffers, inverters and delay cells."""
        targets, others = [], []
        queue, seen = [net], {net}
        while queue:
            for inst, pin in netlist.loads(queue.pop()):
                if inst == "PIN":
                    others.append(f"port {pin}")
                    continue
                master = netlist.masters[inst]
                if pin == "SCD" and inst in scan_flops:
                    targets.append(("flop", inst))
                elif master == scan_gate and pin in gate_inputs:
                    enables = [netlist.pin_net.get((inst, other)) for other in gate_inputs if other != pin]
                    if len(enables) == 1 and enables[0] and netlist.source_port(enables[0]) == "scan_en":
                        targets.append(("gate", inst))
                    else:
                        others.append(f"{inst} {pin}")
                elif PASS_THROUGH.match(master):
                    outputs = netlist.pins(inst, "OUTPUT")
                    following = netlist.pin_net.get((inst, outputs[0])) if len(outputs) == 1 else None
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    others.append(f"{inst} {pin}")
        return targets, others

    chain_ports = sorted(int(match.group(1)) for match in (re.match(r"^scan_in\[(\d+)\]$", name) for name in layout.pins) if match)
    chain_of = {}
    chain_rows = []
    chain_faults = []
    for index in chain_ports:
        net = netlist.port_net.get(f"scan_in[{index}]")
        order = []
        end = "no scan_in net"
        while net:
            targets, others = scan_step(net)
            if len(targets) != 1:
                end = f"{len(targets)} scan inputs after {order[-1] if order else f'scan_in[{index}]'}"
                break
            kind, inst = targets[0]
            if order and order[-1] in spares and order[-1] not in used and others:
                checks["flop Q only on the chain"].append(f"{order[-1]} Q also drives {others[0]}")
            if kind == "gate":
                following = netlist.pin_net.get((inst, gate_outputs[0])) if len(gate_outputs) == 1 else None
                _, reached = scan_step(following) if following else ([], [])
                end = None if f"port scan_out[{index}]" in reached else f"{inst} does not drive scan_out[{index}]"
                break
            if inst in chain_of:
                end = f"{inst} is on chain {chain_of[inst][0]} already"
                break
            chain_of[inst] = (index, len(order) + 1)
            order.append(inst)
            net = netlist.pin_net.get((inst, "Q"))
            end = f"{inst} Q is open"
        members = [inst for inst in order if inst in spares]
        chain_rows.append([index, len(order), len(members), "scan_out" if end is None else f"broken: {end}"])
        if end:
            chain_faults.append(f"chain {index} does not reach scan_out[{index}]: {end}")
    if not chain_ports:
        chain_faults.append("the DEF has no scan_in ports")
    for flop in flops:
        counted["on a scan chain"] += 1
        counted["flop Q only on the chain"] += 1
        if flop.name not in chain_of:
            checks["on a scan chain"].append(f"{flop.name} is on no chain from scan_in to scan_out")
    checks["on a scan chain"] += chain_faults

    out("Connections")
    rows = []
    for check in ("inputs on tie nets", "gate outputs open", "tie nets", "clock through the tree", "reset on a reset net",
                  "scan enable from scan_en", "on a scan chain", "flop Q only on the chain"):
        rows.append([check, counted[check], len(checks[check]), checks[check][0] if checks[check] else "-"])
        if checks[check]:
            faults.append(f"{check}: {len(checks[check])} failed, such as {checks[check][0]}")
    table(out, ["check", "pins or cells", "faults", "first fault"], rows)
    out()

    out("Scan chains")
    table(out, ["chain", "flops", "spare flops", "end"], chain_rows)
    out()

    out("Spare flops")
    rows = []
    for flop in flops:
        chain, position = chain_of.get(flop.name, ("-", "-"))
        rows.append(flop_rows[flop.name] + [chain, position])
    table(out, ["flop", "band", "clock, cells from port", "reset root (other flops)", "chain", "position"], rows)
    out()

    listed = [fault for check in checks.values() for fault in check]
    if listed:
        out("Connection faults")
        for fault in listed:
            out(f"  {fault}")
        out()

    if used:
        out("Used spares")
        rows = []
        for name in sorted(used, key=lambda name: (int(spares[name].island) if spares[name].island.isdigit() else 0, name)):
            spare = spares[name]
            x, y = spare.centre
            pins = ", ".join(f"{pin} {netlist.pin_net.get((name, pin)) or 'open'}" for pin in
                             netlist.pins(name, "INPUT") + netlist.pins(name, "OUTPUT") if (name, pin) in netlist.pin_net)
            rows.append([name, spare.cell.master, spare.island, f"({x / units:.2f}, {y / units:.2f})", pins])
            for pin, net in used[name]:
                if netlist.pin_net.get((name, pin)) != net:
                    faults.append(f"{name} {pin} is on {netlist.pin_net.get((name, pin)) or 'no net'}, not {net} as the change's table says")
        table(out, ["spare", "cell", "island", "centre (um)", "pins"], rows)
        out(f"  {len(used)} spares used, {len(spares) - len(used)} free")
        out()

    # Status
    statuses = Counter(spare.cell.status for spare in spares.values())
    loose = [spare.name for spare in spares.values() if spare.cell.status != KEPT_STATUS]
    if loose:
        faults.append(f"{len(loose)} spares are not {KEPT_STATUS} (firm), such as {loose[0]} ({spares[loose[0]].cell.status})")

    # 4. Production revision
    if arguments.production:
        production = read_layout(arguments.production, views, "production")
        production_pins = defaultdict(dict)
        for net, connections in production.nets.items():
            for inst, pin in connections:
                if inst.startswith(prefix):
                    production_pins[inst][pin] = net
        base_pins = defaultdict(dict)
        for (inst, pin), net in netlist.pin_net.items():
            if inst in spares:
                base_pins[inst][pin] = net
        changes = []
        for name in sorted(spares):
            cell = spares[name].cell
            other = production.components.get(name)
            if other is None:
                changes.append(f"{name} is gone")
                continue
            if other.master != cell.master:
                changes.append(f"{name} is {other.master}, was {cell.master}")
            if (other.x, other.y) != (cell.x, cell.y):
                changes.append(f"{name} moved from ({cell.x} {cell.y}) to ({other.x} {other.y})")
            if other.orient != cell.orient:
                changes.append(f"{name} is {other.orient}, was {cell.orient}")
            if other.status != cell.status:
                changes.append(f"{name} is {other.status}, was {cell.status}")
            for pin in sorted(set(base_pins[name]) | set(production_pins[name])):
                before, after = base_pins[name].get(pin), production_pins[name].get(pin)
                if before != after:
                    changes.append(f"{name} {pin} is on {after or 'no net'}, was on {before or 'no net'}")
        added = sorted(name for name in production.components if name.startswith(prefix) and name not in spares)
        changes += [f"{name} is new" for name in added]
        production_statuses = Counter(cell.status for name, cell in production.components.items() if name.startswith(prefix))
        out(f"Against the production revision {arguments.production}")
        table(out, ["status", "revision", "production"],
              [[status, statuses[status], production_statuses[status]] for status in sorted(set(statuses) | set(production_statuses))])
        out(f"  {len(changes)} differences in {len(spares)} spares (master, place, orientation, status, net of each pin)")
        for change in changes:
            out(f"  {change}")
        if changes:
            faults.append(f"{len(changes)} spare differences in the production revision, such as {changes[0]}")
        out()
    else:
        out("Status")
        table(out, ["status", "spares"], [[status, count] for status, count in sorted(statuses.items())])
        out()
    out(f"The DEF writes the database's firm status as {KEPT_STATUS}.")
    return faults


if __name__ == "__main__":
    main()
