#!/usr/bin/env python3
"""Splice the routed entries of the changed nets into a copy of the start DEF.

Usage: metal_splice.py START_DEF ROUTED_DEF CHANGED_NETS OUT_DEF --tech-lef LEF [--vias FILE]
"""

import argparse
import re
import sys
from collections import Counter

HEAD = re.compile(r"^NETS\s+(\d+)\s*;\s*$")


def fail(message):
    sys.exit(f"splice: {message}")


def read_lines(path):
    try:
        with open(path) as text:
            return text.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, name, path):
    """First and last line index of a section, its head and END line included."""
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no {name} section")
    return start, end


def net_entries(lines, path):
    """The NETS section's entries in order, each as (name, lines), and the section's bounds."""
    start, end = section(lines, "NETS", path)
    entries = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                fail(f"{path}: unparsed line in NETS: {stripped[:100]}")
            current = [stripped.split()[1], [line]]
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} has no end")
    declared = HEAD.match(lines[start])
    if not declared or int(declared.group(1)) != len(entries):
        fail(f"{path}: NETS declares {lines[start].strip()} and holds {len(entries)} nets")
    return entries, start, end


def cut_counts(tech_lef):
    """Cut shapes of each technology via, by cut layer."""
    cuts = {}
    via = None
    layer = None
    for line in read_lines(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            via = words[1]
            cuts[via] = Counter()
        elif via and words[:2] == ["END", via]:
            via = None
        elif via and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif via and words[:1] == ["RECT"] and layer and "via" in layer.lower():
            cuts[via][layer] += 1
    return cuts


def via_cuts(entry_lines, cuts, net):
    """Cut shapes that a net's routing places, by cut layer."""
    total = Counter()
    for line in entry_lines:
        words = line.strip().rstrip(";").split()
        if words[:1] not in (["NEW"], ["+"]) or "RECT" in words or len(words) < 2 or words[-2] != ")":
            continue
        name = words[-1]
        if name not in cuts:
            fail(f"net {net} uses via {name}, which the technology LEF does not define")
        total.update(cuts[name])
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--vias", help="file for the change in cut shapes by cut layer")
    options = parser.parse_args()

    changed = [line.strip() for line in read_lines(options.changed) if line.strip()]
    if not changed:
        fail(f"{options.changed} names no net")
    start_lines = read_lines(options.start)
    routed_lines = read_lines(options.routed)

    # Both DEFs must describe the same design outside their nets: the header
    # with its rows, tracks and vias, the components and the pins.
    for name in ("COMPONENTS", "PINS"):
        first, last = section(start_lines, name, options.start)
        routed_first, routed_last = section(routed_lines, name, options.routed)
        if start_lines[first:last + 1] != routed_lines[routed_first:routed_last + 1]:
            fail(f"the {name} sections of {options.start} and {options.routed} differ")
        if name == "COMPONENTS" and start_lines[:first] != routed_lines[:routed_first]:
            fail(f"the headers of {options.start} and {options.routed} differ, rows, tracks or vias")

    start_entries, first, last = net_entries(start_lines, options.start)
    routed_entries = dict(net_entries(routed_lines, options.routed)[0])
    missing = [name for name in changed if name not in routed_entries]
    if missing:
        fail(f"changed nets missing from {options.routed}: {', '.join(missing)}")
    start_names = {name for name, _ in start_entries}

    cuts = cut_counts(options.tech_lef)
    removed = Counter()
    added = Counter()
    body = []
    for name, lines in start_entries:
        if name in changed:
            removed.update(via_cuts(lines, cuts, name))
            added.update(via_cuts(routed_entries[name], cuts, name))
            body.extend(routed_entries[name])
            print(f"splice: {name} replaced, {len(lines)} lines by {len(routed_entries[name])}")
        else:
            body.extend(lines)
    new_nets = [name for name in changed if name not in start_names]
    for name in new_nets:
        added.update(via_cuts(routed_entries[name], cuts, name))
        body.extend(routed_entries[name])
        print(f"splice: {name} added, {len(routed_entries[name])} lines")

    count = len(start_entries) + len(new_nets)
    spliced = start_lines[:first] + [f"NETS {count} ;\n"] + body + start_lines[last:]
    with open(options.out, "w") as out:
        out.writelines(spliced)

    layers = sorted(set(removed) | set(added))
    change = {layer: added[layer] - removed[layer] for layer in layers}
    for layer in layers:
        print(f"splice: {layer} cuts of the changed nets {removed[layer]} before, {added[layer]} after ({change[layer]:+d})")
    if options.vias:
        with open(options.vias, "w") as vias:
            for layer in layers:
                vias.write(f"{layer} {change[layer]}\n")
    print(f"splice: {len(changed) - len(new_nets)} nets replaced, {len(new_nets)} added, NETS {len(start_entries)} -> {count}")


if __name__ == "__main__":
    main()
