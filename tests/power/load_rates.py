#!/usr/bin/env python3
"""Sum the load-rate probe's bins over the workload's sustained window, and write
each gate's enable and change rates, with the expected saving of the trials."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_probe  # noqa: E402

# Saving model, in uW, from the power ledger of release 1.2 in the window
LEAF_UW_PER_8_FLOPS = 12.7
GATE_UW = (1.8, 3.6)
BUFFER_UW = (2.0, 10.0)
FEED_UW = 1.6


class Failure(Exception):
    pass


def saving_uw(power_mw, flops, rate):
    closed = 1.0 - rate
    return (power_mw * 1000.0 * closed + flops / 8.0 * LEAF_UW_PER_8_FLOPS * closed
            - (GATE_UW[0] + GATE_UW[1] * rate) - (BUFFER_UW[0] + BUFFER_UW[1] * rate) - FEED_UW)


def read_log(path):
    figures = {}
    groups = []
    bins = {}
    declared = None
    ended = False
    passed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("FIGURE "):
                words = line.split()
                if len(words) != 3:
                    raise Failure(f"{path}:{number}: cannot read '{line}'")
                figures[words[1]] = float(words[2])
            elif line == "BENCH PASS":
                passed = True
            elif line.startswith("PROBE "):
                words = line.split()
                if words[1] == "groups" and len(words) == 7:
                    declared = int(words[2])
                    if int(words[6]) != 0:
                        raise Failure(f"{path}: {words[6]} samples fell beyond the probe's last bin")
                elif words[1] == "group" and len(words) == 7:
                    groups.append({"index": int(words[2]), "label": words[3], "kind": words[4], "scope": words[5],
                                   "bits": int(words[6])})
                elif words[1] == "bin" and declared is not None and len(words) == 4 + 5 * declared:
                    values = [int(word) for word in words[2:]]
                    bins[values[0]] = (values[1], [values[2 + 5 * group: 7 + 5 * group] for group in range(declared)])
                elif words[1] == "end" and len(words) == 2:
                    ended = True
                else:
                    raise Failure(f"{path}:{number}: cannot read '{line[:80]}'")
    if not passed:
        raise Failure(f"{path}: the bench did not print BENCH PASS")
    if declared is None or not ended:
        raise Failure(f"{path}: no complete probe output (PROBE groups ... PROBE end)")
    if len(groups) != declared or [group["index"] for group in groups] != list(range(declared)):
        raise Failure(f"{path}: the probe declared {declared} groups and named {len(groups)}")
    for name in ("sustained_start_ns", "sustained_end_ns"):
        if name not in figures:
            raise Failure(f"{path}: no FIGURE {name} line")
    return figures, groups, bins


def read_ledger(path):
    """core_clk register groups: name -> (flops, window mW, gate cell or "ungated"). The
    RTL's own ledger (gate_ledger.py) has no power column, and its power is None."""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("register", "clock", "gating", "flops"):
            if field not in (reader.fieldnames or []):
                raise Failure(f"{path}: no column {field}")
        powered = "total_mw" in reader.fieldnames
        for row in reader:
            if row["clock"] == "core_clk":
                power = float(row["total_mw"]) if powered else None
                rows[row["register"]] = (int(row["flops"]), power, row["gating"])
    if not rows:
        raise Failure(f"{path}: no core_clk registers")
    return rows


def match_ledger(groups, ledger):
    """Flops and power of each group instance. A gate's registers must sit behind its
    own cell in the ledger, and every register behind that cell must be listed with it.
    Trials and the registers left out must be ungated, and every ungated register of
    the ledger must be listed exactly once outside the trials."""
    owner = {}
    shares = {}
    cells = {}
    for group in groups:
        for label, scope in group.expand():
            keys = sorted({gen_probe.ledger_key(scope, register) for register in group.registers})
            missing = [key for key in keys if key not in ledger]
            if missing:
                raise Failure(f"{group.line}: not core_clk registers in the ledger: {', '.join(missing)}")
            expected = f"{scope}.{group.instance}.u_cell" if group.kind == "gate" else "ungated"
            wrong = [f"{key} ({ledger[key][2]})" for key in keys if ledger[key][2] != expected]
            if wrong:
                raise Failure(f"{group.line}: {label} expects {expected}, the ledger has {', '.join(wrong)}")
            if group.kind == "gate":
                cells[expected] = (label, set(keys))
            elif group.kind == "ungated":
                for key in keys:
                    if key in owner:
                        raise Failure(f"{key} is listed in both {owner[key]} and {label}")
                    owner[key] = label
            power = None if any(ledger[key][1] is None for key in keys) else sum(ledger[key][1] for key in keys)
            shares[label] = (sum(ledger[key][0] for key in keys), power, keys)
    for key, (_, _, cell) in sorted(ledger.items()):
        if cell in cells and key not in cells[cell][1]:
            raise Failure(f"{key} is behind {cell} in the ledger but not listed with {cells[cell][0]}")
    unlisted = sorted(key for key, (_, _, cell) in ledger.items() if cell == "ungated" and key not in owner)
    if unlisted:
        raise Failure(f"{len(unlisted)} ungated registers of the ledger are neither gated nor left out: "
                      + ", ".join(unlisted[:8]) + (" ..." if len(unlisted) > 8 else ""))
    return shares


def fraction(text):
    return f"{text:.4f}"


def rst_table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def report(args):
    groups = gen_probe.parse(args.list)
    figures, probe, bins = read_log(args.log)
    shares = match_ledger(groups, read_ledger(args.ledger)) if args.ledger else None
    powered = shares is not None and all(share[1] is not None for share in shares.values())

    start, end = figures["sustained_start_ns"], figures["sustained_end_ns"]
    inside = [index for index in sorted(bins) if index * 1000.0 >= start and (index + 1) * 1000.0 <= end]
    if end <= start or not inside:
        raise Failure(f"the sustained window {start:.3f} to {end:.3f} ns holds no whole 1 us bin")
    cycles = sum(bins[index][0] for index in inside)
    if cycles == 0:
        raise Failure("no core_clk cycles in the sustained window")

    expected = [label for group in groups for label, _ in group.expand()]
    if [row["label"] for row in probe] != expected:
        raise Failure("the probe's groups differ from the list; generate the probe again")

    # Without a ledger the flops are the probe's register bits. Only sign-off's ledger
    # gives power.
    instances = []
    for number, row in enumerate(probe):
        opened = sum(bins[index][1][number][0] for index in inside)
        changed = sum(bins[index][1][number][1] for index in inside)
        missed, stale, differ = (sum(counts[1][number][field] for counts in bins.values()) for field in (2, 3, 4))
        flops, power = shares[row["label"]][:2] if shares else (row["bits"], None)
        instances.append({"label": row["label"], "kind": row["kind"], "scope": row["scope"], "flops": flops,
                          "power_mw": power, "enable_rate": opened / cycles, "change_rate": changed / cycles,
                          "missed": missed, "stale": stale, "differ": differ})

    by_group = {}
    for group in groups:
        labels = [label for label, _ in group.expand()]
        members = [item for item in instances if item["label"] in labels]
        for item in members:
            item["saving_uw"] = saving_uw(item["power_mw"], item["flops"], item["enable_rate"]) \
                if group.kind == "trial" and powered else None
        by_group[group.name] = (group, members)

    def number(value, form):
        return "" if value is None else format(value, form)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("group\tkind\tscope\tflops\twindow_mw\treset\tsource\tenable\tenable_rate\tchange_rate"
                     "\tmissed_changes\tstale_reads\tpin_differs\tsaving_uw\n")
        for group, members in by_group.values():
            for item in members:
                enable = group.enable if group.kind != "ungated" else ""
                reset = ("yes" if group.reset else "no") if group.kind != "ungated" else ""
                source = group.source or ""
                rate = fraction(item["enable_rate"]) if group.kind != "ungated" else ""
                handle.write(f"{item['label']}\t{group.kind}\t{item['scope']}\t{item['flops']}"
                             f"\t{number(item['power_mw'], '.4f')}\t{reset}\t{source}\t{enable}\t{rate}"
                             f"\t{fraction(item['change_rate'])}\t{item['missed']}\t{item['stale']}"
                             f"\t{item['differ']}\t{number(item['saving_uw'], '.1f')}\n")

    def summary(kind):
        rows = []
        total = [0, 0.0, 0.0]
        for group, members in by_group.values():
            if group.kind != kind:
                continue
            count = len(members)
            flops = sum(item["flops"] for item in members)
            power = sum(item["power_mw"] for item in members) if powered else None
            enable = sum(item["enable_rate"] for item in members) / count
            change = sum(item["change_rate"] for item in members) / count
            saving = sum(item["saving_uw"] for item in members) if kind == "trial" and powered else None
            name = group.name if count == 1 else f"{group.name} (x{count})"
            registers = " ".join(group.registers)
            rows.append((group, name, registers, flops, power, enable, change, saving, members))
            total[0] += flops
            total[1] += power or 0.0
            total[2] += saving or 0.0
        return rows, total

    built, built_total = summary("gate")
    trials, _ = summary("trial")
    left, left_total = summary("ungated")

    def problems(field):
        return [(item["label"], item[field]) for rows in (built, trials) for row in rows
                for item in row[8] if item[field]]

    misses, stale, differ = problems("missed"), problems("stale"), problems("differ")

    def scope_name(scope):
        return re.sub(r"\[\d+\.\.\d+\]", "[*]", scope)

    lines = [
        "Clock gates: load rates in the sustained window",
        "===============================================",
        "",
        f"The probe ran the testbench's workload (log ``{args.log}``). Its sustained window runs",
        f"from {start:,.3f} to {end:,.3f} ns, and the {len(inside)} whole 1 us bins inside it hold",
        f"{cycles:,} core_clk cycles.",
    ]
    if powered:
        lines += ["The window power of each register group is sign-off's, from the power ledger",
                  f"``{args.ledger}``."]
    elif shares:
        lines += [f"The gates and flops are those of the ledger ``{args.ledger}``, which holds no",
                  "power, so neither window power nor saving is given."]
    else:
        lines += ["No ledger was read, so the flops are the bits of the listed registers, and",
                  "neither window power nor saving is given."]
    lines += [
        "",
        "The enable rate is the fraction of cycles in which the gate's enable is true, and the",
        "change rate the fraction in which any flop of the group changes value.",
    ]
    if trials and powered:
        lines += [
            "The expected saving of a trial gate with F flops of window power P and enable rate",
            "e is, in uW::",
            "",
            "    P (1 - e) + F / 8 x 12.7 (1 - e) - (1.8 + 3.6 e) - (2 + 10 e) - 1.6",
            "",
            "that is the flops' clock power and their share of leaf buffers while the gate is",
            "closed, less the gate, a buffer below it and one more sink on an ungated buffer.",
        ]
    lines += ["", "Gates", "-----", ""]
    head = ("Gate", "Module", "Flops", "Window mW", "Reset term", "Enable from", "Enable rate", "Change rate")

    def gate_row(group, name, flops, power, enable, change, saving):
        source = "registers" if group.source == "registers" else "shallow logic"
        row = (name, scope_name(group.scope), flops, number(power, ".4f"), "yes" if group.reset else "no",
               source, fraction(enable), fraction(change))
        return row + ((number(saving, ".1f"),) if saving is not None else ())

    rows = [gate_row(group, name, flops, power, enable, change, None)
            for group, name, _, flops, power, enable, change, _, _ in built]
    rows.append(("total", "", built_total[0], number(built_total[1] if powered else None, ".4f"), "", "", "", ""))
    lines += rst_table(head, rows)
    lines += ["", "Registers and enables", "---------------------", ""]
    lines += rst_table(("Gate", "Instance", "Registers", "Enable"),
                       [(group.name, group.instance, registers, group.enable) for group, _, registers, *_ in built])
    dont_care = [(group.name, register, group.used[register]) for group, *_ in built
                 for register in group.dont_care]
    if dont_care:
        lines += ["", "The registers below keep an older value while their gate is closed, and are",
                  "read only under the condition given:", ""]
        lines += rst_table(("Gate", "Register", "Read when"), dont_care)
    if trials:
        lines += ["", "Measured and not built", "----------------------", ""]
        lines += rst_table(head + (("Saving uW",) if powered else ()),
                           [gate_row(group, name, flops, power, enable, change, saving)
                            for group, name, _, flops, power, enable, change, saving, _ in trials])
    lines += ["", "Registers left on the free-running clock", "----------------------------------------", ""]
    rows = [(scope_name(group.scope), registers, flops, number(power, ".4f"), fraction(change), group.reason)
            for group, _, registers, flops, power, _, change, _, _ in left]
    rows.append(("total", "", left_total[0], number(left_total[1] if powered else None, ".4f"), "", ""))
    lines += rst_table(("Module", "Registers", "Flops", "Window mW", "Change rate", "Reason"), rows)
    lines += ["", "Checks of the enables", "---------------------", ""]
    if differ:
        lines += ["The listed enable differs from the enable pin of the built gate:", ""]
        lines += [f"* {label}: {count} cycles" for label, count in differ]
    else:
        lines += ["Over the whole run, each listed enable equals the enable pin of its built gate."]
    lines += [""]
    if misses:
        lines += ["These enables would have held a register that changed:", ""]
        lines += [f"* {label}: {count} cycles" for label, count in misses]
    else:
        lines += ["Over the whole run, no register outside the tables of don't-care registers",
                  "changed after a cycle in which its gate's enable was false (resets excepted)."]
    lines += [""]
    if stale:
        lines += ["These gates would have given a stale value to a reader:", ""]
        lines += [f"* {label}: {count} cycles" for label, count in stale]
    else:
        lines += ["No don't-care register was read, under its condition, in a cycle where the value",
                  "it would hold behind its gate differs from its value in the run."]
    with open(os.path.join(args.out, "gates.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    if misses or stale or differ:
        raise Failure("enables that differ from their gate, miss a change or give a stale read: "
                      + ", ".join(f"{label} ({count})" for label, count in differ + misses + stale))
    gated = sum(row[3] for row in built)
    verdict = f"{len(built)} gates over {gated} flops, {cycles} window cycles"
    if not shares:
        verdict += ", rates only (no ledger read)"
    elif not powered:
        verdict += ", no power (the ledger holds none)"
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="gate list")
    parser.add_argument("--log", required=True, help="log of the probe's workload run")
    parser.add_argument("--ledger", help="power ledger's register groups (TSV); without it, rates only")
    parser.add_argument("--out", required=True, help="folder for gates.rst and gates.tsv")
    args = parser.parse_args()
    try:
        verdict = report(args)
    except (Failure, gen_probe.ListError, OSError, ValueError) as error:
        print(f"load rates: FAIL: {error}")
        sys.exit(1)
    print(f"load rates: PASS: {verdict}")


if __name__ == "__main__":
    main()
