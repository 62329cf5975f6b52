# Miter of a module and its clock-gated copy for SBY, run as yosys -q -y gating_miter.py
# with the settings of gating_prove.sh in the environment
import os
import sys

from pyosys import libyosys as ys

top = os.environ["GATING_TOP"]
reference_files = os.environ["GATING_REFERENCE"]
gated_files = os.environ["GATING_GATED"]
library_files = os.environ["GATING_LIBRARY"]
reading = os.environ["GATING_READING"]
reset_reading = os.environ.get("GATING_RESET", "edge")
output = os.environ["GATING_OUT"]

GATE_CELL = "sg13g2_slgcp_1"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
GATEABLE = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}


def fail(message):
    print(f"gating miter: FAIL: {message}")
    sys.exit(1)


if reading not in ("clock", "enable"):
    fail(f"unknown reading {reading}")
if reset_reading not in ("edge", "level"):
    fail(f"unknown reset reading {reset_reading}")

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def port(cell, pin):
    return cell.getPort(name("\\" + pin))


# Both copies, with the kit's gate cell as a latch model (clock reading) or as
# a box that is read as a load enable below (enable reading)
blackbox = f" --blackboxed-module {GATE_CELL}" if reading == "enable" else ""
run(f"read_slang {reference_files} {library_files} --top {top}{blackbox}")
run(f"rename {top} reference")
run(f"read_slang {gated_files} {library_files} --top {top}{blackbox}")
run(f"rename {top} gated")

# scan_en held low, and left out of the ports so that they pair
if design.module(name("\\gated")).wire(name("\\scan_en")) is not None:
    run("delete -port gated/w:scan_en")
    run("cd gated; connect -set scan_en 1'b0; cd ..")
if design.module(name("\\reference")).wire(name("\\scan_en")) is not None:
    run("delete -port reference/w:scan_en")
    run("cd reference; connect -set scan_en 1'b0; cd ..")

run("miter -equiv -flatten -make_assert reference gated miter")
run("hierarchy -top miter")
run("opt_clean miter")

# An x of the RTL (a read past the end of an array, say) is 0 in both copies alike.
run("techmap miter/t:$shiftx")
run("setundef -zero miter")
miter = design.module(name("\\miter"))

# Memories that are written hold state that no pair covers
for cell in miter.cells_.values():
    kind = cell.type.str()
    if kind in ("$memwr", "$memwr_v2") or (kind == "$mem_v2" and cell.getParam(name("\\WR_PORTS")).as_int() > 0):
        fail(f"{cell.name.str()} is a written memory, which the miter does not pair")

# clock gates in each copy
gate_types = LATCHES if reading == "clock" else {"\\" + GATE_CELL}
gate_count = {"gold": 0, "gate": 0}
for cell in miter.cells_.values():
    if cell.type.str() in gate_types:
        for copy in gate_count:
            if cell.name.str().startswith((f"$flatten\\{copy}.", f"\\{copy}.")):
                gate_count[copy] += 1
added_gates = gate_count["gate"] - gate_count["gold"]
if added_gates <= 0:
    fail("the gated copy holds no added clock gate")

# register pairs by name
def split_copy(cell_name):
    for style in ("$flatten\\", "\\"):
        for copy in ("gold", "gate"):
            if cell_name.startswith(f"{style}{copy}."):
                return style, copy, cell_name[len(style) + len(copy) + 1:]
    return None, None, cell_name


flops = {cell.name.str(): cell for cell in miter.cells_.values() if cell.type.str() in FLOPS}
pairs = []
for cell_name in sorted(flops):
    style, copy, local = split_copy(cell_name)
    if copy == "gold":
        twin = f"{style}gate.{local}"
        if twin not in flops:
            fail(f"no gated register for {cell_name}")
        if port(flops[twin], "Q").size() != port(flops[cell_name], "Q").size():
            fail(f"{cell_name} and {twin} differ in width")
        pairs.append((cell_name, twin))
unpaired = sorted(set(flops) - {cell for pair in pairs for cell in pair})
if unpaired:
    fail(f"gated registers without a reference: {' '.join(unpaired)}")

# Read each asynchronous reset as acting only at an edge of the flop's own
# clock, as the testbench sees a reset that is held from time 0. The latches of
# the gate model keep their own reading.
if reset_reading == "edge":
    run("async2sync " + " ".join(f"miter/t:{kind}" for kind in sorted(FLOPS - {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"})))


# bit aliases through connections and buffers
def alias_map(module):
    parent = {}

    def key(bit):
        return (bit.wire.name.str(), bit.offset) if bit.wire else ("const", str(bit.data))

    def find(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    def union(left, right):
        for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            root_a, root_b = find(key(a)), find(key(b))
            if root_a != root_b:
                parent[root_a] = root_b

    for left, right in module.connections():
        union(left, right)
    for cell in module.cells_.values():
        if cell.type.str() in ("$buf", "$pos", "$_BUF_"):
            union(port(cell, "A"), port(cell, "Y"))
    return lambda bit: find(key(bit))


# Each flop behind a gate becomes an enabled flop on the gate's clock, with
# GATE | SCE as its enable. Any other load of a gated clock is refused.
def gates_to_enables(module):
    canonical = alias_map(module)
    converted = 0
    for gate in [cell for cell in module.cells_.values() if cell.type.str() == "\\" + GATE_CELL]:
        clock = port(gate, "CLK")
        enable = module.Or(name(f"{gate.name.str()}$enable"), port(gate, "GATE"), port(gate, "SCE"))
        gated_clock = canonical(port(gate, "GCLK").to_sigbit_vector()[0])
        loads = 0
        for cell in list(module.cells_.values()):
            if cell is gate:
                continue
            for pin, signal in cell.connections().items():
                if not cell.input(pin) or not any(canonical(bit) == gated_clock for bit in signal.to_sigbit_vector()):
                    continue
                kind = cell.type.str()
                if pin.str() != "\\CLK" or kind not in GATEABLE:
                    fail(f"the clock of {gate.name.str()} reaches {cell.name.str()} ({kind}) at {pin.str()}")
                if not cell.getParam(name("\\CLK_POLARITY")).as_bool():
                    fail(f"{cell.name.str()} takes the gated clock on its falling edge")
                cell.setPort(name("\\CLK"), clock)
                if kind.endswith("e"):
                    own = port(cell, "EN")
                    if not cell.getParam(name("\\EN_POLARITY")).as_bool():
                        own = module.Not(name(f"{cell.name.str()}$enable_n"), own)
                    cell.setPort(name("\\EN"), module.And(name(f"{cell.name.str()}$enable"), own, enable))
                else:
                    cell.type = name(kind + "e")
                    cell.setPort(name("\\EN"), enable)
                cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
                loads += 1
                converted += port(cell, "Q").size()
        if loads == 0:
            fail(f"{gate.name.str()} clocks no register")
        module.remove(gate)
    return converted


converted = 0
if reading == "enable":
    converted = gates_to_enables(miter)

    # One clock only, since SBY steps every flop at once without multiclock
    canonical = alias_map(miter)
    clocks = {canonical(port(cell, "CLK").to_sigbit_vector()[0])
              for cell in miter.cells_.values() if cell.type.str() in FLOPS}
    if len(clocks) > 1:
        fail(f"{len(clocks)} clocks, which only the clock reading steps apart")

# equal start state, and every register pair equal at every step
initial = miter.Initstate(name("$gating$initstate"))
always = ys.SigSpec(ys.Const(1, 1))
bits = 0
for reference_name, gated_name in pairs:
    register = split_copy(reference_name)[2].replace("$driver$", "")
    reference_q = port(miter.cell(name(reference_name)), "Q")
    same = miter.Eq(name(f"$gating$same${register}"), reference_q, port(miter.cell(name(gated_name)), "Q"))
    miter.addAssume(name(f"\\start_{register}"), same, initial)
    miter.addAssert(name(f"\\same_{register}"), same, always)
    bits += reference_q.size()

run("opt_clean miter")
run("check -assert miter")
run(f"write_rtlil {output}")
print(f"gating miter: {reading} reading, reset at {reset_reading}: {len(pairs)} register pairs ({bits} bits), "
      f"{added_gates} added clock gates, {converted} flops read as enabled")
