#!/usr/bin/env python3
"""Copy of a patched DEF with one vertical wire of an unchanged net one track to the east.

Usage: metal_wiring.py PATCHED_DEF CHANGED_NETS OUT_DEF
"""

import re
import sys

TRACK = 480
VERTICAL = re.compile(r"^(\s*NEW\s+Metal[24]\s+\(\s*)(\d+)(\s+\d+\s*\)\s*\(\s*\*\s+\d+\s*\).*)$")

source, changed_path, target = sys.argv[1:4]
changed = {line.strip() for line in open(changed_path) if line.strip()}
section = None
net = None
moved = None
with open(source) as text, open(target, "w") as out:
    for line in text:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "NETS" and words[:1] == ["-"]:
            net = words[1]
        elif section == "NETS" and moved is None and net not in changed:
            found = VERTICAL.match(line.rstrip("\n"))
            if found:
                moved = net
                line = f"{found.group(1)}{int(found.group(2)) + TRACK}{found.group(3)}\n"
        out.write(line)
if moved is None:
    sys.exit("metal wiring fault: no vertical wire of an unchanged net found")
print(moved)
