#!/usr/bin/env python3
"""Check that a metal-only change touched the wiring of the changed nets alone.

Usage: wiring_check.py START_DEF PATCHED_DEF --changed CHANGED_NETS
"""

import argparse
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
IN_STATEMENT = ("SHAPE", "MASK", "STYLE")


def fail(message):
    print(f"wiring check: FAIL: {message}")
    sys.exit(1)


class Design:
    def __init__(self):
        self.entries = {name: {} for name in SECTIONS}
        self.declared = {}
        self.other = []


def read(path):
    """Entries of each section by name, as whitespace-normalized text, and the
    text of every other section."""
    design = Design()
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    pending = []
    ended = False
    with text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    design.declared[section] = int(words[1])
                else:
                    design.other.append(" ".join(words))
                    ended = ended or words[:2] == ["END", "DESIGN"]
                continue
            if words[:2] == ["END", section]:
                if pending:
                    fail(f"{path}: {section} ends inside an entry")
                if len(design.entries[section]) != design.declared[section]:
                    fail(f"{path}: {section} declares {design.declared[section]} entries and holds {len(design.entries[section])}")
                section = None
                continue
            if not pending and words[0] != "-":
                fail(f"{path}: unparsed line in {section}: {line.strip()[:100]}")
            pending.extend(words)
            if pending[-1].endswith(";"):
                if len(pending) < 2:
                    fail(f"{path}: unparsed entry in {section}")
                name = pending[1]
                if name in design.entries[section]:
                    fail(f"{path}: {name} stands twice in {section}")
                if section == "GROUPS":
                    # A writer may list a group's members in any order.
                    members, plus, rest = " ".join(pending[2:]).partition("+")
                    pending = pending[:2] + sorted(members.split()) + ([plus] + rest.split() if plus else [])
                design.entries[section][name] = " ".join(pending)
                pending = []
    if section or not ended:
        fail(f"{path} ends early, {'inside ' + section if section else 'without END DESIGN'}")
    return design


def parse_net(text):
    """Connections, attributes and routing statements of a net entry. Each
    routing statement keeps its status word, and '*' takes the previous point's
    coordinate, so that the statements compare as a multiset."""
    words = text.rstrip(";").split()
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1
    attributes = []
    statements = Counter()
    status = None
    current = None

    def finish():
        if current:
            statements[resolve(current)] += 1

    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ROUTING:
            finish()
            status = words[index + 1]
            current = [status]
            index += 2
            if status == "SHIELD":
                current.append(words[index])
                index += 1
        elif word == "NEW" and status:
            finish()
            current = [status]
            index += 1
        elif word == "+" and current is not None and index + 1 < len(words) and words[index + 1] in IN_STATEMENT:
            current.extend(words[index:index + 3])
            index += 3
        elif word == "+":
            finish()
            current = None
            status = None
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            attributes.append(" ".join(words[index + 1:end]))
            index = end
        elif current is not None:
            current.append(word)
            index += 1
        else:
            attributes.append(word)
            index += 1
    finish()
    return sorted(connections), sorted(attributes), statements


def resolve(statement):
    words = list(statement)
    previous = None
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 2 < len(words):
            close = words.index(")", index)
            point = words[index + 1:close]
            if previous and len(point) >= 2 and words[index - 1] != "RECT":
                for axis in (0, 1):
                    if point[axis] == "*":
                        point[axis] = previous[axis]
                words[index + 1:close] = point
                previous = point[:2]
            elif words[index - 1] != "RECT":
                previous = point[:2]
            index = close + 1
        else:
            index += 1
    return " ".join(words)


def compare_net(name, start_text, patched_text):
    """A one-line account of how a net differs, or None if it does not."""
    if start_text == patched_text:
        return None
    start_connections, start_attributes, start_routing = parse_net(start_text)
    connections, attributes, routing = parse_net(patched_text)
    parts = []
    if start_connections != connections:
        lost = sorted(set(start_connections) - set(connections))
        gained = sorted(set(connections) - set(start_connections))
        parts.append(f"connections lost {lost[:3]} gained {gained[:3]}")
    if start_attributes != attributes:
        parts.append(f"attributes {start_attributes} became {attributes}")
    if start_routing != routing:
        removed = list((start_routing - routing).elements())
        added = list((routing - start_routing).elements())
        parts.append(f"{len(removed)} wiring statements gone ({'; '.join(removed[:2])}), {len(added)} new ({'; '.join(added[:2])})")
    return ", ".join(parts) if parts else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--changed", required=True)
    options = parser.parse_args()

    try:
        changed = [line.strip() for line in open(options.changed) if line.strip()]
    except OSError as error:
        fail(f"cannot read {options.changed}: {error}")
    if not changed:
        fail(f"{options.changed} names no net")
    start = read(options.start)
    patched = read(options.patched)
    faults = []

    # Everything but the nets
    for section in ("COMPONENTS", "PINS", "GROUPS"):
        before = start.entries[section]
        after = patched.entries[section]
        differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differing:
            faults.append(f"{len(differing)} {section.lower()} differ ({', '.join(differing[:5])})")
        print(f"{section.lower()}: {len(after)} in the patched DEF, {len(differing)} differ")
    if start.other != patched.other:
        first = next(index for index, (a, b) in enumerate(zip(start.other + [""], patched.other + [""])) if a != b)
        line = (start.other + [""])[first]
        faults.append(f"the sections outside components, pins, groups and nets differ, first at '{line[:80]}'")

    # Nets outside the list
    differing = []
    for section in ("SPECIALNETS", "NETS"):
        before = start.entries[section]
        after = patched.entries[section]
        compared = 0
        for name in sorted(set(before) | set(after)):
            if name in changed and section == "NETS":
                continue
            compared += 1
            if name not in after:
                differing.append(f"{name} is missing from the patched {section}")
            elif name not in before:
                differing.append(f"{name} is new in the patched {section}")
            else:
                account = compare_net(name, before[name], after[name])
                if account:
                    differing.append(f"{name}: {account}")
        print(f"{section.lower()}: {compared} nets outside the list compared")
    for line in differing:
        print(f"differs: {line}")
    if differing:
        names = [line.split(":")[0].split(" is ")[0] for line in differing]
        faults.append(f"{len(differing)} nets outside the list differ ({', '.join(names[:5])})")

    # The changed nets
    for name in changed:
        if name not in patched.entries["NETS"]:
            faults.append(f"changed net {name} is missing")
            print(f"changed: {name} missing")
            continue
        connections, _, routing = parse_net(patched.entries["NETS"][name])
        before = start.entries["NETS"].get(name)
        start_pins = len(parse_net(before)[0]) if before else 0
        state = "new" if before is None else ("unchanged" if before == patched.entries["NETS"][name] else "changed")
        print(f"changed: {name} ({state}), pins {start_pins} -> {len(connections)}, {sum(routing.values())} wiring statements")
        if len(connections) > 1 and not routing:
            faults.append(f"changed net {name} joins {len(connections)} pins and is not routed")

    if faults:
        fail("; ".join(faults))
    print(f"wiring check: PASS: {len(changed)} changed nets seen and routed, "
          f"{len(patched.entries['NETS']) + len(patched.entries['SPECIALNETS']) - len(changed)} other nets, "
          f"{len(patched.entries['COMPONENTS'])} components and {len(patched.entries['PINS'])} pins as in {options.start}")


if __name__ == "__main__":
    main()
