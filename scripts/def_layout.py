"""Reading of the parts of a DEF and of LEF cell views that the own layout checks compare."""

import re

FILL = re.compile(r"^sg13g2_(fill|decap)_")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_nets = ""
        self.regions = {}
        self.nets = {}
        self.declared = {}
        self.unparsed = []
        self.complete = False


class CellViews:
    def __init__(self):
        self.sizes = {}
        self.blocks = set()
        self.pins = {}
        self.sites = {}


def statements(lines):
    """Joins the lines of a section into its statements, each ending in ';'."""
    pending = []
    for line in lines:
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []
    if pending:
        yield " ".join(pending)


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_connections(header):
    """The (instance, pin) pairs of a net statement's head, or None if some text is left over."""
    name_end = header.split(None, 2)
    rest = name_end[2] if len(name_end) > 2 else ""
    connections = CONNECTION.findall(rest)
    if CONNECTION.sub("", rest).strip():
        return None
    return connections


def read_def(path, nets=False):
    """Reads a DEF. With nets, also the connections of every net of the NETS section.

    Statements of COMPONENTS, PINS, REGIONS and NETS and ROW lines that do not
    parse are kept in unparsed, as (section, text).
    """
    layout = Layout()
    section = None
    body = []
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    region = re.compile(r"^-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)(\+\s+TYPE\s+(FENCE|GUIDE)\s*)?;$")
    corner = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    net_head = []
    in_route = False
    with open(path) as text:
        for line in text:
            if section == "NETS":
                # Only the head of a net, up to its first '+', is kept: the
                # routing that follows can run to thousands of lines.
                if line.startswith("END NETS"):
                    if net_head:
                        layout.unparsed.append(("NETS", " ".join(net_head)))
                    section = None
                    continue
                stripped = line.strip()
                if not stripped:
                    continue
                if not net_head and not in_route:
                    if not stripped.startswith("- "):
                        layout.unparsed.append(("NETS", stripped))
                        continue
                if in_route:
                    if stripped.split()[0] not in ("+", "NEW") and not stripped.startswith("("):
                        layout.unparsed.append(("NETS", stripped))
                    if stripped.endswith(";"):
                        in_route = False
                    continue
                head, plus, _ = stripped.partition(" +")
                if stripped.startswith("+"):
                    head, plus = "", "+"
                ends = stripped.endswith(";")
                net_head.append(head.rstrip(";").strip() if not plus else head)
                if plus or ends:
                    statement = " ".join(part for part in net_head if part)
                    words = statement.split()
                    connections = net_connections(statement) if len(words) >= 2 and words[0] == "-" else None
                    if connections is None:
                        layout.unparsed.append(("NETS", statement))
                    else:
                        layout.nets[words[1]] = connections
                    net_head = []
                    in_route = bool(plus) and not ends
                continue
            if section:
                if line.startswith("END " + section):
                    if section == "COMPONENTS":
                        for statement in statements(body):
                            match = placed.match(statement)
                            if match:
                                name, master, status, x, y, orient = match.groups()
                                layout.components[name] = Component(name, master, status, int(x), int(y), orient)
                            else:
                                layout.unparsed.append((section, statement))
                    elif section == "PINS":
                        for statement in statements(body):
                            if statement.startswith("-"):
                                layout.pins[statement.split()[1]] = " ".join(statement.split())
                            else:
                                layout.unparsed.append((section, statement))
                    elif section == "SPECIALNETS":
                        layout.special_nets = " ".join(" ".join(body).split())
                    elif section == "REGIONS":
                        for statement in statements(body):
                            match = region.match(statement)
                            if match:
                                points = [(int(x), int(y)) for x, y in corner.findall(match.group(2))]
                                if len(points) % 2 == 0:
                                    layout.regions[match.group(1)] = [points[index] + points[index + 1] for index in range(0, len(points), 2)]
                                    continue
                            layout.unparsed.append((section, statement))
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS") or (nets and words[0] == "NETS"):
                section = words[0]
                if len(words) >= 2 and words[1].isdigit():
                    layout.declared[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = " ".join(words)
            elif words[0] == "ROW":
                match = row.match(line.strip())
                if match:
                    site, x, y, orient, count, _, step, _ = match.groups()
                    layout.rows.append((int(x), int(y), orient, int(count), int(step)))
                else:
                    layout.unparsed.append(("ROW", line.strip()))
            elif words[:2] == ["END", "DESIGN"]:
                layout.complete = True
    if section:
        layout.unparsed.append((section, f"no END {section}"))
    return layout


def read_cells(paths):
    """Cell sizes in microns, the block macros, pin directions and uses, and site sizes."""
    views = CellViews()
    for path in paths:
        macro = None
        site = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    views.pins[macro] = {}
                elif len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    views.sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
                elif macro and pin and words[:1] == ["DIRECTION"] and len(words) > 1:
                    views.pins[macro][pin]["direction"] = words[1]
                elif macro and pin and words[:1] == ["USE"] and len(words) > 1:
                    views.pins[macro][pin]["use"] = words[1]
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    views.pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and words[:1] == ["CLASS"] and len(words) > 1 and words[1] == "BLOCK":
                    views.blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    views.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return views


def read_lef(paths):
    """Cell sizes in microns and the names of the block macros."""
    views = read_cells(paths)
    return views.sizes, views.blocks


def read_sequential(liberty_path):
    """Names of the cells that hold state (ff or latch groups) in a Liberty file."""
    sequential = set()
    cell = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                sequential.add(cell)
    return sequential
