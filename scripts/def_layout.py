"""Reading of the parts of a DEF and of LEF cell views that the ECO checks compare."""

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


def read_def(path):
    layout = Layout()
    section = None
    body = []
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    with open(path) as text:
        for line in text:
            if section:
                if line.startswith("END " + section):
                    if section == "COMPONENTS":
                        for statement in statements(body):
                            match = placed.match(statement)
                            if match:
                                name, master, status, x, y, orient = match.groups()
                                layout.components[name] = Component(name, master, status, int(x), int(y), orient)
                    elif section == "PINS":
                        for statement in statements(body):
                            if statement.startswith("-"):
                                layout.pins[statement.split()[1]] = " ".join(statement.split())
                    elif section == "SPECIALNETS":
                        layout.special_nets = " ".join(" ".join(body).split())
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = " ".join(words)
            elif words[0] == "ROW":
                match = row.match(line.strip())
                if match:
                    site, x, y, orient, count, _, step, _ = match.groups()
                    layout.rows.append((int(x), int(y), orient, int(count), int(step)))
    return layout


def read_lef(paths):
    """Cell sizes in microns and the names of the block macros."""
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks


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
