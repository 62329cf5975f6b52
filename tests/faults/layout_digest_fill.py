#!/usr/bin/env python3
"""Copy of a DEF with its first fill cell one site to the east, for the digest check's fault."""

import re
import sys

source, target = sys.argv[1:3]
moved = None
with open(source) as text, open(target, "w") as out:
    for line in text:
        if moved is None:
            found = re.match(r"^(\s*-\s+(\S+)\s+sg13g2_fill_\S+\s.*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line)
            if found:
                moved = found.group(2)
                line = f"{found.group(1)}{int(found.group(3)) + 480}{found.group(4)}\n"
        out.write(line)
if moved is None:
    sys.exit("no fill cell found")
print(moved)
