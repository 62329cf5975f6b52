#!/usr/bin/env python3
"""Digest of a layout's base layers: every cell, its place and orientation, the fill too.

A metal-only change must start from the released layout's base layers, and no
layout database is committed, so a clean rebuild is held to the digest that
the release recorded (runs/layout_digests.txt).
"""

import argparse
import hashlib
import re
import sys

PLACED = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"layout digest: FAIL: {message}")
    sys.exit(1)


def components(path):
    """The COMPONENTS section's statements, each as one line."""
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    statements = []
    declared = None
    inside = False
    pending = ""
    with text:
        for line in text:
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending = f"{pending} {line.strip()}".strip()
            if pending.endswith(";"):
                statements.append(pending)
                pending = ""
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if pending or len(statements) != declared:
        fail(f"{path} declares {declared} components and holds {len(statements)}")
    return statements


def digest(path):
    entries = []
    cells = 0
    fill = 0
    for statement in components(path):
        found = PLACED.match(statement)
        if not found:
            fail(f"unparsed component in {path}: {statement[:120]}")
        name, master, status, x, y, orient = found.groups()
        entries.append(f"{name} {master} {status} {x} {y} {orient}")
        if FILL.match(master):
            fill += 1
        else:
            cells += 1
    entries.sort()
    value = hashlib.sha256("\n".join(entries).encode()).hexdigest()
    return value, cells, fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", help="file of recorded digests, one 'revision digest cells fill' a line")
    parser.add_argument("layouts", nargs="+", help="REVISION=DEF")
    options = parser.parse_args()

    recorded = {}
    if options.record:
        try:
            lines = open(options.record).read().splitlines()
        except OSError as error:
            fail(f"cannot read {options.record}: {error}")
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed line in {options.record}: {line}")
            recorded[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))

    mismatches = []
    for argument in options.layouts:
        revision, _, path = argument.partition("=")
        if not path:
            fail(f"give a layout as REVISION=DEF, not {argument}")
        value, cells, fill = digest(path)
        print(f"{revision} {value} {cells} {fill}")
        if options.record:
            if revision not in recorded:
                mismatches.append(f"{revision} has no recorded digest")
            elif recorded[revision] != (value, cells, fill):
                expected = recorded[revision]
                mismatches.append(f"{revision} differs from the record ({cells} cells and {fill} fill against {expected[1]} and {expected[2]})")
    if mismatches:
        fail("; ".join(mismatches))
    print("layout digest: PASS" if options.record else "layout digest: written, not compared")


if __name__ == "__main__":
    main()
