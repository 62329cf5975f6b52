#!/usr/bin/env python3
"""Worst setup and hold slack of the flow's routed timing against sign-off's, by mode and corner."""
import argparse
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def fail(message):
    print(f"correlation: FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        fail(f"no flow timing at {path}")
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or fields[0] not in slacks:
            fail(f"{path}:{number}: unparsed line")
        slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        fail(f"no sign-off timing at {path}")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}: short slack line")
        side, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        start = fields[6] if len(fields) > 6 else ""
        if side in CHECKS and check in CHECKS[side]:
            if endpoint not in slacks[side] or slack < slacks[side][endpoint][0]:
                slacks[side][endpoint] = (slack, "/" in endpoint and "/" in start)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="folder of MODE.CORNER.tsv from the routed timing")
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    # Paths between registers and macros are compared apart from those that
    # start or end at a port, whose budgets count from a reference register
    # that the constraints choose in each session.
    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'flow':>8s} {'sign-off':>9s} {'worst endpoint (sign-off)':52s} "
          f"{'paths':9s} {'compared':>9s} {'over tol':>8s} {'better':>7s} {'largest':>8s}")
    beyond = 0
    for mode in MODES:
        for corner, name in CORNERS.items():
            flow = read_flow(os.path.join(args.flow, f"{mode}.{corner}.tsv"))
            signoff = read_signoff(os.path.join(args.signoff, "timing", mode, name, "sta.tsv"))
            for side, label in (("max", "setup"), ("min", "hold")):
                if not flow[side] or not signoff[side]:
                    fail(f"{mode} {corner} {label}: no endpoint on one side")
                for internal, kind in ((True, "internal"), (False, "port")):
                    common = [pin for pin in set(flow[side]) & set(signoff[side]) if signoff[side][pin][1] == internal]
                    if not common:
                        fail(f"{mode} {corner} {label} {kind}: no endpoint in common")
                    differences = sorted((flow[side][pin] - signoff[side][pin][0], pin) for pin in common)
                    largest = max(differences, key=lambda item: abs(item[0]))
                    over = sum(1 for difference, _ in differences if abs(difference) > args.tolerance)
                    better = sum(1 for difference, _ in differences if difference > args.tolerance)
                    worst_signoff = min(common, key=lambda pin: signoff[side][pin][0])
                    worst_flow = min(flow[side][pin] for pin in common)
                    print(f"{mode:6s} {corner:6s} {label:6s} {worst_flow:8.4f} {signoff[side][worst_signoff][0]:9.4f} "
                          f"{worst_signoff[:52]:52s} {kind:9s} {len(common):9d} {over:8d} {better:7d} {largest[0]:+8.4f}")
                    if over and internal:
                        beyond += 1
                        for difference, pin in [item for item in differences if abs(item[0]) > args.tolerance][:3]:
                            print(f"    {difference:+.4f} {pin}")
    print(f"correlation: {'PASS' if not beyond else 'DIFFERENCES'} ({beyond} of 8 checks have internal endpoints beyond {args.tolerance} ns)")


if __name__ == "__main__":
    main()
