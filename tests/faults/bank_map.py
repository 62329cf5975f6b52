#!/usr/bin/env python3
"""Deliberate faults for the schedule checks of model/accumulate.py: broken bank maps and a short clear."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

import accumulate  # noqa: E402


def traded(first, second):
    """The specified map with two entries of different banks swapped."""
    banks = []
    for entries in accumulate.BANK_ENTRIES:
        moved = [second if e == first else first if e == second else e for e in entries]
        banks.append(tuple(sorted(moved)))
    return tuple(banks)


FAULTS = [
    ("reads of bank 0 one cycle apart (entries 12 and 14 traded)",
     lambda: accumulate.bank_slots(bank_entries=traded(12, 14)),
     r"bank 0: reads in cycles 14 and 15, 1 apart"),
    ("a read on another entry's loader slot (entries 3 and 4 traded)",
     lambda: accumulate.bank_slots(bank_entries=traded(3, 4)),
     r"bank \d: two accesses in cycle"),
    ("512x64 bank off its nine-cycle pattern (entries 3 and 9 traded)",
     lambda: accumulate.bank_slots(bank_entries=traded(3, 9)),
     r"512x64 bank 4 accessed in consecutive cycles"),
    ("frame started after a clear of the table alone",
     lambda: accumulate.clear_slots(frame_start=accumulate.TABLE_LAG + accumulate.TABLE_WORDS),
     r"access in cycle \d+ before or too close to the last clear write"),
]

failed = False
for name, check, expected in FAULTS:
    try:
        check()
    except accumulate.ScheduleError as error:
        if re.search(expected, str(error)):
            print(f"rejected as it must: {name}: {error}")
        else:
            print(f"FAIL: {name}: rejected for another reason: {error}")
            failed = True
    else:
        print(f"FAIL: {name}: passed the check")
        failed = True

sys.exit(1 if failed else 0)
