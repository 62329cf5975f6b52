#!/usr/bin/env python3
# Deliberate test fault: a copy of a netlist whose first sg13g2_nand2_1 instance names a master that no library holds
import re
import sys

MASTER = "sg13g2_nand2_1"
UNKNOWN = "sg13g2_nand2_9"


def main(source, target):
    instance = re.compile(r"(\s*)" + MASTER + r"(\s)")
    renamed = None
    with open(source) as netlist, open(target, "w") as copy:
        for line_number, line in enumerate(netlist, 1):
            if renamed is None:
                match = instance.match(line)
                if match:
                    line = match.group(1) + UNKNOWN + line[match.end(1) + len(MASTER):]
                    renamed = line_number
            copy.write(line)
    if renamed is None:
        sys.exit(f"no {MASTER} instance in {source}")
    print(f"{target}: {MASTER} renamed to {UNKNOWN} on line {renamed}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: area_ledger_unknown_cell.py NETLIST OUTPUT")
    main(sys.argv[1], sys.argv[2])
