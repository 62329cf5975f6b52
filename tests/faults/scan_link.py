# Deliberate test fault: a copy of the stitched netlist with one scan link cut, two links swapped, or a clock gate closed in shift
"""Write a faulty copy of a netlist for the scan shift check.

cut:  the scan input of the 700th flop of chain 3 is left open.
swap: the scan inputs of the 400th and 402nd flops of chain 5 trade their sources.
gate: the test enable of the first clock gate in the netlist is tied low, so its
      flops hold during shift while the chains still trace as whole.
"""

import re
import sys
from importlib.machinery import SourceFileLoader
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
check = SourceFileLoader("scan_shift_check", str(ROOT / "scripts" / "scan_shift_check")).load_module()


def reconnect(text, instance, net, pin="SCD"):
    start = text.index(" " + instance + " ") + 1
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"scan fault: no single {pin} pin on {instance}")
    return text[:start] + changed + text[end:]


def source_name(net):
    return net if re.fullmatch(r"[\w$]+(\[\d+\])?", net) and "$" not in net else "\\" + net + " "


def main():
    mode, source, target = sys.argv[1:4]
    source = check.verilog_of(Path(source), Path(target).resolve().parent, 600)
    text = source.read_text()
    instances, inputs = check.read_netlist(source)
    design = check.Netlist(instances, inputs, check.read_liberty(check.CELL_LIBERTY))

    if mode == "cut":
        flops, _ = design.trace(3)
        text = reconnect(text, flops[699], "scan_fault_open")
        print(f"scan fault: chain 3 cut before {flops[699]}")
    elif mode == "swap":
        flops, _ = design.trace(5)
        first, second = flops[399], flops[401]
        first_source = instances[first][1]["SCD"]
        second_source = instances[second][1]["SCD"]
        text = reconnect(text, first, source_name(second_source))
        text = reconnect(text, second, source_name(first_source))
        print(f"scan fault: chain 5 links into {first} and {second} swapped")
    elif mode == "gate":
        gate = next(name for name, (master, _) in instances.items() if master == "sg13g2_slgcp_1")
        low = next(pins["L_LO"] for master, pins in instances.values() if master == "sg13g2_tielo")
        text = reconnect(text, gate, source_name(low), pin="SCE")
        print(f"scan fault: test enable of {gate} tied low")
    else:
        raise SystemExit(f"scan fault: unknown mode {mode}")
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
