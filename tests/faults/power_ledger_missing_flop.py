#!/usr/bin/env python3
# Deliberate test fault: a copy of a power table without the row of its first register flop
import re
import sys

FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")


def main(source, target):
    removed = None
    with open(source) as table, open(target, "w") as copy:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if removed is None and len(fields) > 1 and FLOP.match(fields[1]) and "$" in fields[0]:
                removed = fields[0]
                continue
            copy.write(line)
    if removed is None:
        sys.exit(f"no register flop row in {source}")
    print(removed)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_ledger_missing_flop.py TABLE OUTPUT")
    main(sys.argv[1], sys.argv[2])
