#!/usr/bin/env python3
"""Clock gates as built against the plan: open rate and saving per gate kind.

Reads the plan's gate table in runs/power/gates_window.rst (release 1.2's window
power of each group, the probe's enable rate and the modelled saving) and the
"Clock gates" and "Power by class" tables of a power ledger of the gated design.
"""

import argparse
import re
import sys

# gate kind of the plan -> instance of its gate cell in the gated netlist
INSTANCES = {
    "reg_settings": r"u_reg_core\.u_settings_gate\.u_cell",
    "reg_manifold_word": r"u_reg_core\.u_manifold_word_gate\.u_cell",
    "reg_rdata": r"u_reg_core\.u_rdata_gate\.u_cell",
    "reg_counters": r"u_reg_core\.u_counters_gate\.u_cell",
    "rpt_words": r"u_rpt_out\.u_words_gate\.u_cell",
    "sched_frame_head": r"u_accumulator\.u_sched\.u_frame_head_gate\.u_cell",
    "sched_frame_end": r"u_accumulator\.u_sched\.u_frame_end_gate\.u_cell",
    "sched_load": r"u_accumulator\.u_sched\.u_loader_gate\.u_cell",
    "sched_host": r"u_accumulator\.u_sched\.u_host_gate\.u_cell",
    "sched_clear": r"u_accumulator\.u_sched\.u_post_clear_gate\.u_cell",
    "sched_return": r"u_accumulator\.u_sched\.u_read_back_gate\.u_cell",
    "bank_read_held": r"u_accumulator\.g_bank\[\d\]\.u_bank\.u_read_held_gate\.u_cell",
    "bank_port": r"u_accumulator\.g_bank\[\d\]\.u_bank\.u_port_gate\.u_cell",
    "jacobi_sequence": r"u_jacobi\.u_sequence_gate\.u_cell",
    "jacobi_sort": r"u_jacobi\.u_sort_gate\.u_cell",
    "music_search": r"u_music\.u_search_gate\.u_cell",
    "music_peaks": r"u_music\.u_peaks\.u_peaks_gate\.u_cell",
    "power_control": r"u_music\.u_power\.u_control_gate\.u_cell",
}

# leaf buffers of the ungated tree per flop in release 1.2's window (3.81 mW over
# 301 leaves of up to 8 flops), as in the plan's saving model
LEAF_UW_PER_FLOP = 12.7 / 8


def fail(message):
    print(f"gate comparison: FAIL: {message}")
    sys.exit(1)


def read_plan(path):
    plan = {}
    with open(path) as handle:
        text = handle.read()
    section = text.split("\nGates\n-----\n", 1)
    if len(section) != 2:
        fail(f"{path} has no Gates section")
    for line in section[1].splitlines():
        match = re.match(r"^([a-z_]+)(?: \(x(\d+)\))?\s+\S+\s+(\d+)\s+([\d.]+)\s+(yes|no)\s+.+?\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
        if match:
            name, copies, flops, power, _, enable, _, saving = match.groups()
            plan[name] = {"copies": int(copies or 1), "flops": int(flops), "power_mw": float(power),
                          "enable": float(enable), "saving_uw": float(saving)}
        elif line.startswith("total"):
            break
    missing = sorted(set(INSTANCES) - set(plan))
    if missing:
        fail(f"{path} lacks the plan rows of {' '.join(missing)}")
    return plan


def read_ledger(path):
    gates = {}
    classes = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Clock gates")
    except ValueError:
        fail(f"{path} has no Clock gates table")
    for line in lines[start + 3:]:
        fields = line.split()
        if len(fields) != 8:
            break
        name, _, flops, flops_mw, gate_mw, buffers, buffers_mw, rate = fields
        gates[name] = {"flops": int(flops), "flops_mw": float(flops_mw), "gate_mw": float(gate_mw),
                       "buffers": int(buffers), "buffers_mw": float(buffers_mw), "open": float(rate)}
    for line in lines:
        match = re.match(r"^\s*(gate feeds|clock gates)\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)", line)
        if match:
            classes[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if not gates:
        fail(f"{path}: the Clock gates table is empty")
    if set(classes) != {"gate feeds", "clock gates"}:
        fail(f"{path}: no gate feeds or clock gates row in Power by class")
    return gates, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--ledger", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    gates, classes = read_ledger(args.ledger)
    feeds, feeds_mw = classes["gate feeds"]
    gate_count = classes["clock gates"][0]
    feed_uw = 1000 * feeds_mw / gate_count

    print(f"Clock gates of {args.ledger} against the plan ({args.plan})")
    print(f"Gate feeds: {feeds} buffers, {feeds_mw:.4f} mW over {gate_count} gates, {feed_uw:.1f} uW a gate")
    print()
    header = f"{'gate':18} {'built':>5} {'flops':>11} {'open rate':>15} {'mW 1.2':>7} {'mW now':>7} {'saving uW':>17}"
    print(header)
    print(f"{'':18} {'':>5} {'plan':>5} {'now':>5} {'plan':>7} {'now':>7} {'':>7} {'':>7} {'plan':>8} {'now':>8}")
    total_plan = total_now = 0.0
    for name, pattern in INSTANCES.items():
        row = plan[name]
        built = {gate: figures for gate, figures in gates.items() if re.fullmatch(pattern, gate)}
        total_plan += row["saving_uw"]
        if not built:
            print(f"{name:18} {0:>5} {row['flops']:>5} {'-':>5} {row['enable']:>7.4f} {'-':>7} {row['power_mw']:>7.4f} "
                  f"{'-':>7} {row['saving_uw']:>8.1f} {'-':>8}")
            continue
        if len(built) != row["copies"]:
            fail(f"{name}: {len(built)} gates built where the plan has {row['copies']}")
        flops = sum(figures["flops"] for figures in built.values())
        open_rate = sum(figures["open"] for figures in built.values()) / len(built)
        now_mw = sum(figures["flops_mw"] + figures["gate_mw"] + figures["buffers_mw"] for figures in built.values())
        now_mw += len(built) * feed_uw / 1000
        saving = 1000 * (row["power_mw"] - now_mw) + flops * LEAF_UW_PER_FLOP
        total_now += saving
        print(f"{name:18} {len(built):>5} {row['flops']:>5} {flops:>5} {row['enable']:>7.4f} {open_rate:>7.4f} "
              f"{row['power_mw']:>7.4f} {now_mw:>7.4f} {row['saving_uw']:>8.1f} {saving:>8.1f}")
    print(f"{'total':18} {'':>5} {'':>5} {'':>5} {'':>7} {'':>7} {'':>7} {'':>7} {total_plan:>8.1f} {total_now:>8.1f}")
    print()
    print("mW now: the group's flops, its gate, the buffers below the gate and one gate feed at the average.")
    print("Saving now: the window power of the group in release 1.2 and its share of ungated leaf buffers")
    print(f"({LEAF_UW_PER_FLOP:.2f} uW a flop), less mW now. The open rate is the mean over a kind's gates.")


if __name__ == "__main__":
    main()
