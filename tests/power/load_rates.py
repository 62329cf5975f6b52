#!/usr/bin/env python3
"""Sum the load-rate probe's bins over the workload's sustained window, and write
the proposed gates' enable and change rates with their expected saving."""

import argparse
import csv
import os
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
                elif words[1] == "group" and len(words) == 6:
                    groups.append({"index": int(words[2]), "label": words[3], "kind": words[4], "scope": words[5]})
                elif words[1] == "bin" and declared is not None and len(words) == 4 + 4 * declared:
                    values = [int(word) for word in words[2:]]
                    bins[values[0]] = (values[1], [values[2 + 4 * group: 6 + 4 * group] for group in range(declared)])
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
    """Ungated core_clk register groups: name -> (flops, window mW)."""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("register", "clock", "flops", "total_mw"):
            if field not in (reader.fieldnames or []):
                raise Failure(f"{path}: no column {field}")
        for row in reader:
            if row["clock"] != "core_clk":
                continue
            if "gating" in row and row["gating"] != "ungated":
                continue
            rows[row["register"]] = (int(row["flops"]), float(row["total_mw"]))
    if not rows:
        raise Failure(f"{path}: no ungated core_clk registers")
    return rows


def match_ledger(groups, ledger):
    """Flops and power of each group instance, and a check that the list covers
    every ungated register of the ledger exactly once."""
    owner = {}
    shares = {}
    for group in groups:
        for label, scope in group.expand():
            keys = sorted({gen_probe.ledger_key(scope, register) for register in group.registers})
            missing = [key for key in keys if key not in ledger]
            if missing:
                raise Failure(f"{group.line}: not ungated core_clk registers in the ledger: {', '.join(missing)}")
            if group.kind != "trial":
                for key in keys:
                    if key in owner:
                        raise Failure(f"{key} is listed in both {owner[key]} and {label}")
                    owner[key] = label
            shares[label] = (sum(ledger[key][0] for key in keys), sum(ledger[key][1] for key in keys), keys)
    unlisted = sorted(set(ledger) - set(owner))
    if unlisted:
        raise Failure(f"{len(unlisted)} ungated registers of the ledger are neither gated nor left out: "
                      + ", ".join(unlisted[:8]) + (" ..." if len(unlisted) > 8 else ""))
    for group in groups:
        if group.kind == "trial":
            for label, _ in group.expand():
                if any(not owner[key].startswith("ungated_") for key in shares[label][2]):
                    raise Failure(f"trial {group.name} holds registers of a proposed gate")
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
    ledger = read_ledger(args.ledger)
    shares = match_ledger(groups, ledger)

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

    instances = []
    for number, row in enumerate(probe):
        opened = sum(bins[index][1][number][0] for index in inside)
        changed = sum(bins[index][1][number][1] for index in inside)
        missed = sum(counts[1][number][2] for counts in bins.values())
        stale = sum(counts[1][number][3] for counts in bins.values())
        flops, power, _ = shares[row["label"]]
        instances.append({"label": row["label"], "kind": row["kind"], "scope": row["scope"], "flops": flops,
                          "power_mw": power, "enable_rate": opened / cycles, "change_rate": changed / cycles,
                          "missed": missed, "stale": stale})

    by_group = {}
    for group in groups:
        labels = [label for label, _ in group.expand()]
        members = [item for item in instances if item["label"] in labels]
        for item in members:
            item["saving_uw"] = saving_uw(item["power_mw"], item["flops"], item["enable_rate"]) \
                if group.kind != "ungated" else 0.0
        by_group[group.name] = (group, members)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("group\tkind\tscope\tflops\twindow_mw\treset\tsource\tenable\tenable_rate\tchange_rate"
                     "\tmissed_changes\tstale_reads\tsaving_uw\n")
        for group, members in by_group.values():
            for item in members:
                enable = group.enable if group.kind != "ungated" else ""
                reset = ("yes" if group.reset else "no") if group.kind != "ungated" else ""
                source = group.source or ""
                rate = fraction(item["enable_rate"]) if group.kind != "ungated" else ""
                handle.write(f"{item['label']}\t{group.kind}\t{item['scope']}\t{item['flops']}\t{item['power_mw']:.4f}"
                             f"\t{reset}\t{source}\t{enable}\t{rate}\t{fraction(item['change_rate'])}"
                             f"\t{item['missed']}\t{item['stale']}\t{item['saving_uw']:.1f}\n")

    def summary(kind):
        rows = []
        total = [0, 0.0, 0.0]
        for group, members in by_group.values():
            if group.kind != kind:
                continue
            count = len(members)
            flops = sum(item["flops"] for item in members)
            power = sum(item["power_mw"] for item in members)
            enable = sum(item["enable_rate"] for item in members) / count
            change = sum(item["change_rate"] for item in members) / count
            saving = sum(item["saving_uw"] for item in members)
            name = group.name if count == 1 else f"{group.name} (x{count})"
            registers = " ".join(group.registers)
            rows.append((group, name, registers, flops, power, enable, change, saving, members))
            total[0] += flops
            total[1] += power
            total[2] += saving
        return rows, total

    proposed, proposed_total = summary("gate")
    trials, _ = summary("trial")
    left, left_total = summary("ungated")

    misses = [(item["label"], item["missed"]) for rows in (proposed, trials) for row in rows
              for item in row[8] if item["missed"]]
    stale = [(item["label"], item["stale"]) for rows in (proposed, trials) for row in rows
             for item in row[8] if item["stale"]]

    lines = [
        "Proposed clock gates: load rates in the sustained window",
        "=======================================================",
        "",
        f"The probe ran the testbench's workload (log ``{args.log}``). Its sustained window runs",
        f"from {start:,.3f} to {end:,.3f} ns, and the {len(inside)} whole 1 us bins inside it hold",
        f"{cycles:,} core_clk cycles. The window power of each register group is sign-off's, from",
        f"the power ledger ``{args.ledger}``.",
        "",
        "The enable rate is the fraction of cycles in which the gate's enable is true, and the",
        "change rate the fraction in which any flop of the group changes value. The expected",
        "saving of a gate with F flops of window power P and enable rate e is, in uW::",
        "",
        "    P (1 - e) + F / 8 x 12.7 (1 - e) - (1.8 + 3.6 e) - (2 + 10 e) - 1.6",
        "",
        "that is the flops' clock power and their share of leaf buffers while the gate is",
        "closed, less the gate, a buffer below it and one more sink on an ungated buffer.",
        "",
        "Gates",
        "-----",
        "",
    ]
    head = ("Gate", "Module", "Flops", "Window mW", "Reset term", "Enable from", "Enable rate", "Change rate",
            "Saving uW")

    def gate_row(group, name, flops, power, enable, change, saving):
        source = "registers" if group.source == "registers" else "shallow logic"
        return (name, group.scope.replace("[0..8]", "[*]"), flops, f"{power:.4f}", "yes" if group.reset else "no",
                source, fraction(enable), fraction(change), f"{saving:.1f}")

    rows = [gate_row(group, name, flops, power, enable, change, saving)
            for group, name, _, flops, power, enable, change, saving, _ in proposed]
    rows.append(("total", "", proposed_total[0], f"{proposed_total[1]:.4f}", "", "", "", "",
                 f"{proposed_total[2]:.1f}"))
    lines += rst_table(head, rows)
    lines += ["", "Registers and enables", "---------------------", ""]
    lines += rst_table(("Gate", "Registers", "Enable"),
                       [(group.name, registers, group.enable) for group, _, registers, *_ in proposed])
    dont_care = [(group.name, register, group.used[register]) for group, *_ in proposed
                 for register in group.dont_care]
    if dont_care:
        lines += ["", "The registers below load in every cycle today. Behind their gate they keep",
                  "an older value in the closed cycles, which is read only under the condition",
                  "given:", ""]
        lines += rst_table(("Gate", "Register", "Read when"), dont_care)
    if trials:
        lines += ["", "Measured and not proposed", "-------------------------", ""]
        lines += rst_table(head, [gate_row(group, name, flops, power, enable, change, saving)
                                  for group, name, _, flops, power, enable, change, saving, _ in trials])
    lines += ["", "Registers left on the free-running clock", "----------------------------------------", ""]
    rows = [(group.scope.replace("[0..8]", "[*]"), registers, flops, f"{power:.4f}", fraction(change), group.reason)
            for group, _, registers, flops, power, _, change, _, _ in left]
    rows.append(("total", "", left_total[0], f"{left_total[1]:.4f}", "", ""))
    lines += rst_table(("Module", "Registers", "Flops", "Window mW", "Change rate", "Reason"), rows)
    lines += ["", "Checks of the enables", "---------------------", ""]
    if misses:
        lines += ["These gates would have held a register that changed, so their enables are wrong:", ""]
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
                  "it would hold behind its gate differs from its value today."]
    with open(os.path.join(args.out, "gates.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(lines))
    if misses or stale:
        raise Failure("enables that miss a change or give a stale read: "
                      + ", ".join(f"{label} ({count})" for label, count in misses + stale))
    gated = sum(row[3] for row in proposed)
    return (f"{len(proposed)} gates over {gated} flops, {cycles} window cycles, "
            f"expected saving {proposed_total[2] / 1000.0:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="gate list")
    parser.add_argument("--log", required=True, help="log of the probe's workload run")
    parser.add_argument("--ledger", required=True, help="power ledger's register groups (TSV)")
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
