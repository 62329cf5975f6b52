# Clock of every register of the RTL: the free core_clk or reg_clk, or the clock gate cell in front of it
# Run as yosys -q -y gate_ledger.py with LEDGER_FILES (RTL, package first), LEDGER_CELLS (the gate
# cell's model) and LEDGER_OUT in the environment. The table has the power ledger's register
# groups' columns up to flops, so that the load-rate analysis can match the gate list against the
# RTL where no sign-off run exists.
import collections
import os
import re
import sys

from pyosys import libyosys as ys

TOP = "aoa"
GATE_CELL = "sg13g2_slgcp_1"
CLOCKS = ("core_clk", "reg_clk")
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}


def fail(message):
    print(f"gate ledger: FAIL: {message}")
    sys.exit(1)


design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


files = os.environ["LEDGER_FILES"]
cells = os.environ["LEDGER_CELLS"]
output = os.environ["LEDGER_OUT"]

# The macros are black boxes, and their read registers belong to the kit.
macros = " ".join(f"--blackboxed-module {macro}" for macro in os.environ.get("LEDGER_MACROS", "").split())
run(f"read_slang {files} {cells} --top {TOP} --blackboxed-module {GATE_CELL} {macros}")
run(f"hierarchy -top {TOP}")
run("chformal -remove")
run("flatten")
run("memory_map")
run("opt_clean")
module = design.module(name(f"\\{TOP}"))


def bits_of(signal):
    return signal.to_sigbit_vector()


parent = {}


def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire else ("const", str(bit.data))


def find(item):
    while parent.get(item, item) != item:
        item = parent[item]
    return item


def union(left, right):
    for a, b in zip(bits_of(left), bits_of(right)):
        root_a, root_b = find(key(a)), find(key(b))
        if root_a != root_b:
            parent[root_a] = root_b


for left, right in module.connections():
    union(left, right)
for cell in module.cells_.values():
    if cell.type.str() in ("$buf", "$pos", "$_BUF_"):
        union(cell.getPort(name("\\A")), cell.getPort(name("\\Y")))


def clean(text):
    return text[1:] if text.startswith("\\") else text


# clock nets: the two inputs and each gate cell's output
sources = {}
for clock in CLOCKS:
    wire = module.wire(name(f"\\{clock}"))
    if wire is None:
        fail(f"no input {clock}")
    sources[find(key(bits_of(ys.SigSpec(wire))[0]))] = (clock, "ungated")
gates = [cell for cell in module.cells_.values() if cell.type.str() == f"\\{GATE_CELL}"]
if not gates:
    fail("no clock gate cell in the design")
gate_inputs = {}
for gate in gates:
    gate_inputs[gate.name.str()] = find(key(bits_of(gate.getPort(name("\\CLK")))[0]))
    sources[find(key(bits_of(gate.getPort(name("\\GCLK")))[0]))] = (None, clean(gate.name.str()))

# A gate's own clock is a free clock, so a gate behind another gate is refused.
for gate in gates:
    clock, gating = sources.get(gate_inputs[gate.name.str()], (None, None))
    if gating != "ungated":
        fail(f"{clean(gate.name.str())} is not clocked by core_clk or reg_clk")
for root, (clock, gating) in list(sources.items()):
    if clock is None:
        gate = module.cell(name("\\" + gating))
        sources[root] = (sources[gate_inputs[gate.name.str()]][0], gating)

# Registers by name without the bit or array index, as the power ledger names them
groups = collections.OrderedDict()
for cell in module.cells_.values():
    if cell.type.str() not in FLOPS:
        continue
    clock_bit = bits_of(cell.getPort(name("\\CLK")))[0]
    source = sources.get(find(key(clock_bit)))
    if source is None:
        fail(f"{clean(cell.name.str())} is clocked by {clock_bit.wire.name.str() if clock_bit.wire else 'a constant'}")
    for bit in bits_of(cell.getPort(name("\\Q"))):
        if bit.wire is None:
            continue
        register = re.sub(r"(\[\d+\])+$", "", clean(bit.wire.name.str()))
        entry = groups.setdefault(register, {"clock": source[0], "gating": source[1], "flops": 0})
        if (entry["clock"], entry["gating"]) != source:
            fail(f"{register} has flops on {entry['gating']} and on {source[1]}")
        entry["flops"] += 1
if not groups:
    fail("no registers")

with open(output, "w") as handle:
    handle.write("register\tunit\tclock\tgating\tflops\n")
    for register, entry in sorted(groups.items()):
        unit = re.sub(r"\[\d+\]", "[*]", register.rsplit(".", 1)[0]) if "." in register else TOP
        handle.write(f"{register}\t{unit}\t{entry['clock']}\t{entry['gating']}\t{entry['flops']}\n")
gated = sum(entry["flops"] for entry in groups.values() if entry["gating"] != "ungated")
print(f"gate ledger: {len(groups)} registers, {sum(entry['flops'] for entry in groups.values())} flops, "
      f"{gated} behind {len(gates)} gates")
