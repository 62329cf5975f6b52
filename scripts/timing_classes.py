#!/usr/bin/env python3
"""Endpoints of a timing study (flow/timing_study.tcl) by the plan's classes.

Usage: timing_classes.py STAGE=STUDY.tsv [STAGE=STUDY.tsv ...] [--near NS]

For each class, and for each stage given: the endpoints that fail (slack under
0), the endpoints under the near margin, and the worst slack. Every line of a
study must be read and every endpoint must fall in a class, or the script fails.
"""

import re
import sys

# Classes in order; the first that matches an (endpoint, startpoint) pair wins.
CLASSES = [
    ("reset release", lambda e, s: e.endswith("/RESET_B")),
    ("macro inputs", lambda e, s: re.search(r"u_macro/A_(MEN|WEN|REN|ADDR|DIN)", e)),
    ("macro reads", lambda e, s: re.search(r"u_macro/A_DOUT", s)),
    ("projection sum", lambda e, s: e.startswith("u_music.") and not e.startswith("u_music.u_")),
    ("search power and peaks", lambda e, s: e.startswith(("u_music.u_power", "u_music.u_peaks"))),
    ("calibration multipliers", lambda e, s: e.startswith("u_accumulator.u_calib.")),
    ("CORDIC iteration and control", lambda e, s: e.startswith("u_jacobi.") and s.startswith(("u_jacobi.control", "u_jacobi.step"))),
    ("Jacobi multiplier", lambda e, s: e.startswith("u_jacobi.u_multiplier") or s.startswith("u_jacobi.u_multiplier")),
    ("Jacobi matrix and sort", lambda e, s: e.startswith("u_jacobi.")),
    ("bank read-modify-write", lambda e, s: re.match(r"u_accumulator\.g_bank\[\d+\]\.u_bank\.", e)),
    ("lane operand select", lambda e, s: e.startswith("u_accumulator.u_lane.")),
    ("sequencer", lambda e, s: e.startswith("u_accumulator.")),
    ("report stream", lambda e, s: e.startswith("u_rpt_out.") or s == "rpt_ready" or e in ("rpt_valid", "snap_ready") or e.startswith("rpt_data")),
    ("register core", lambda e, s: e.startswith(("u_reg_core.", "u_regport."))),
]


def read_study(path):
    rows = []
    with open(path) as study:
        header = study.readline().rstrip("\n")
        if header != "endpoint\tslack\tstartpoint":
            sys.exit(f"timing classes: FAIL: {path} has no study header")
        for number, line in enumerate(study, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"timing classes: FAIL: unparsed line {number} of {path}")
            endpoint, slack, start = fields
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"timing classes: FAIL: unparsed slack on line {number} of {path}")
            rows.append((endpoint.replace("\\", ""), value, start.replace("\\", "")))
    return rows


def classify(endpoint, start):
    for name, test in CLASSES:
        if test(endpoint, start):
            return name
    return None


def main():
    near = 0.33
    stages = []
    arguments = sys.argv[1:]
    while arguments:
        argument = arguments.pop(0)
        if argument == "--near":
            near = float(arguments.pop(0))
        elif "=" in argument:
            stage, path = argument.split("=", 1)
            stages.append((stage, read_study(path)))
        else:
            sys.exit(__doc__)
    if not stages:
        sys.exit(__doc__)

    table = {}
    for stage, rows in stages:
        for endpoint, slack, start in rows:
            name = classify(endpoint, start)
            if name is None:
                sys.exit(f"timing classes: FAIL: {endpoint} (from {start}) fits no class")
            entry = table.setdefault(name, {}).setdefault(stage, [0, 0, None])
            if slack < 0:
                entry[0] += 1
            if slack < near:
                entry[1] += 1
            entry[2] = slack if entry[2] is None else min(entry[2], slack)

    width = max(len(name) for name, _ in CLASSES)
    heading = f"{'class':{width}}"
    for stage, _ in stages:
        heading += f"  {stage + ': fail':>20} {'< ' + format(near, '.2f'):>6} {'worst':>7}"
    print(heading)
    for name, _ in CLASSES:
        line = f"{name:{width}}"
        for stage, _ in stages:
            fail, close, worst = table.get(name, {}).get(stage, [0, 0, None])
            shown = "-" if worst is None else f"{worst:+.3f}"
            line += f"  {fail:>20} {close:>6} {shown:>7}"
        print(line)
    for stage, rows in stages:
        failing = sum(1 for row in rows if row[1] < 0)
        worst = f"{min(row[1] for row in rows):+.3f} ns" if rows else "none under the study's threshold"
        print(f"{stage}: {len(rows)} endpoints read, {failing} under 0 ns, worst {worst}")


if __name__ == "__main__":
    main()
