# Sequential-equivalence miter of a module and its clock-gated copy, or of a consumer and itself, for SBY
# Run as yosys -q -y gating_miter.py with the settings of gating_prove.sh in the environment.
import os
import re
import sys

from pyosys import libyosys as ys

top = os.environ["GATING_TOP"]
reference_files = os.environ["GATING_REFERENCE"]
gated_files = os.environ["GATING_GATED"]
cell_files = os.environ["GATING_CELLS"]
parameters = os.environ.get("GATING_PARAMETERS", "").split()
gated_parameters = os.environ.get("GATING_GATED_PARAMETERS", "").split()
reset_name = os.environ.get("GATING_RESET", "rst_n")
reset_steps = int(os.environ.get("GATING_RESET_STEPS", "4"))
gate_list = os.environ["GATING_LIST"]
scopes = os.environ.get("GATING_SCOPES", "").split()
invariants = os.environ.get("GATING_INVARIANTS", "")
qualified_list = os.environ.get("GATING_QUALIFIED", "")
boxed = os.environ.get("GATING_BOXES", "").split()
mode = os.environ.get("GATING_MODE", "miter")
output = os.environ["GATING_OUT"]
report_path = os.environ["GATING_REPORT"]

GATE_CELL = "sg13g2_slgcp_1"
MACROS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
MACRO_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM", "A_BIST_EN",
                "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
COPIES = ("gold", "gate")


def fail(message):
    print(f"gating miter: FAIL: {message}")
    sys.exit(1)


design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def port(cell, pin):
    return cell.getPort(name("\\" + pin))


def bits_of(signal):
    return signal.to_sigbit_vector()


def concat(bits):
    signal = ys.SigSpec()
    for bit in bits:
        signal.append(ys.SigSpec(bit, 1))
    return signal


# Don't-care registers of the gate list, in the scopes that this miter covers
def expand(text):
    match = re.search(r"\[(\d+)\.\.(\d+)\]", text)
    if not match:
        return [text]
    first, last = int(match.group(1)), int(match.group(2))
    return [item for index in range(first, last + 1)
            for item in expand(text[:match.start()] + f"[{index}]" + text[match.end():])]


def dont_care_registers():
    registers = set()
    scope = None
    with open(gate_list) as handle:
        for line in handle:
            line = line.split("#")[0].rstrip()
            if not line:
                continue
            if not line[0].isspace():
                words = line.split()
                scope = words[2] if words[0] in ("gate", "trial") else None
                continue
            words = line.split()
            if scope is None or words[0] != "dont_care":
                continue
            for prefix in scopes:
                for path in expand(scope):
                    if path == prefix or path.startswith(prefix + "."):
                        local = path[len(prefix) + 1:]
                        for register in words[1:]:
                            for item in expand(register):
                                registers.add(f"{local}.{item}" if local else item)
    return registers


dont_care = dont_care_registers()


# Outputs compared only while their valid flag is high, lane by lane, and the
# registers behind them, which stay unpaired. A line with "-" for the output and
# its flag lists registers that stay unpaired while every output they reach is
# compared in every step.
def qualified_outputs():
    outputs = {}
    hidden = set()
    if not qualified_list:
        return outputs, hidden
    with open(qualified_list) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 2:
                fail(f"{qualified_list}: no valid flag for output {words[0]}")
            if "-" in words[:2]:
                if words[:2] != ["-", "-"] or len(words) < 3:
                    fail(f"{qualified_list}: a line without an output needs '- -' and its registers")
                hidden.update(words[2:])
                continue
            outputs[words[0]] = (words[1], words[2:])
    if not outputs and not hidden:
        fail(f"no outputs in {qualified_list}")
    return outputs, hidden


qualified, hidden = qualified_outputs()
unpaired = {register for _, registers in qualified.values() for register in registers} | hidden

# A consumer model holds the same RTL in both copies, with some inputs free in
# one copy, so it adds no gate.
if mode not in ("miter", "invariants", "consumer"):
    fail(f"unknown mode {mode}")

# both copies, flattened around the boxes
# The RTL's own assertions are left out. The reference copy holds the
# invariants, if the module has any.
boxes = " ".join(f"--blackboxed-module {cell}" for cell in (GATE_CELL,) + MACROS + tuple(boxed))
for copy, files in (("reference", f"{reference_files} {invariants}"), ("gated", gated_files)):
    overrides = " ".join(f"-G {item}" for item in parameters + (gated_parameters if copy == "gated" else []))
    run(f"read_slang {files} {cell_files} --top {top} {overrides} {boxes}")
    run(f"hierarchy -top {top}")
    if invariants:
        run(f"chformal -remove * a:src=*{os.path.basename(invariants)}:* %d")
    else:
        run("chformal -remove")
    run("flatten -noscopeinfo")
    run("memory_map")
    run("opt_clean")
    run(f"rename {top} {copy}")
    module = design.module(name(f"\\{copy}"))
    if module.wire(name("\\scan_en")) is not None:
        run(f"delete -port {copy}/w:scan_en")
        run(f"cd {copy}; connect -set scan_en 1'b0; cd ..")
    if copy == "reference":
        run("design -stash reference")
run("design -copy-from reference reference")
if design.module(name("\\reference")) is None:
    fail("the reference copy was not read")

run("miter -equiv -make_outputs -flatten reference gated miter")
run("hierarchy -top miter")
run("techmap -map +/techmap.v t:$shiftx")
# An x of the RTL (a read past the end of an array, say) is 0 in both copies alike.
run("setundef -zero miter")
run("opt_clean miter")
miter = design.module(name("\\miter"))
if miter.wire(name("\\in_" + reset_name)) is None:
    fail(f"no reset input {reset_name}")


def split_copy(text):
    for copy in COPIES:
        for style in ("\\", "$flatten\\"):
            if text.startswith(f"{style}{copy}."):
                return copy, text[len(style) + len(copy) + 1:]
    return None, text


for cell in miter.cells_.values():
    kind = cell.type.str()
    if kind.startswith("$mem"):
        fail(f"{cell.name.str()} is a memory left unmapped")
    if kind in LATCHES:
        fail(f"{cell.name.str()} is a latch ({kind})")

# macros, cut out as in the mutant proofs
# Each copy's output register takes a free word at a read, the same word in
# both copies. Their pins are compared below.
macros = {}
for cell in list(miter.cells_.values()):
    if cell.type.str()[1:] not in MACROS:
        continue
    copy, path = split_copy(cell.name.str())
    if copy is None:
        fail(f"macro {cell.name.str()} belongs to neither copy")
    macros.setdefault(path, {})[copy] = cell
macro_pins = []
for path, pair in sorted(macros.items()):
    if set(pair) != set(COPIES):
        fail(f"macro {path} is not in both copies")
    width = port(pair["gold"], "A_DOUT").size()
    read_word = miter.Anyseq(name(f"\\{path}.read_word"), width)
    for copy, cell in pair.items():
        read = miter.And(name(f"${copy}.{path}.read"), port(cell, "A_MEN"), port(cell, "A_REN"))
        held = miter.addWire(name(f"\\{copy}.{path}.A_DOUT"), width)
        miter.addDffe(name(f"$macro\\{copy}.{path}.A_DOUT"), port(cell, "A_CLK"), read,
                      read_word, ys.SigSpec(held))
        miter.connect(port(cell, "A_DOUT"), ys.SigSpec(held))
    macro_pins.append((path, {copy: {pin: port(cell, pin) for pin in MACRO_INPUTS}
                              for copy, cell in pair.items()}))
    for cell in pair.values():
        miter.remove(cell)

# unchanged submodules cut out
# Both copies read the same free outputs, and the inputs are compared below.
boxes_found = {}
for cell in list(miter.cells_.values()):
    kind = cell.type.str()[1:]
    module_name = kind.split("\\")[1] if kind.startswith("paramod") else kind
    if module_name not in boxed:
        continue
    copy, path = split_copy(cell.name.str())
    if copy is None:
        fail(f"submodule {cell.name.str()} belongs to neither copy")
    boxes_found.setdefault(path, {})[copy] = cell
box_inputs = []
for path, pair in sorted(boxes_found.items()):
    if set(pair) != set(COPIES):
        fail(f"submodule {path} is not in both copies")
    for pin, signal in pair["gold"].connections().items():
        twin = pair["gate"].getPort(pin)
        if pair["gold"].output(pin):
            shared = miter.Anyseq(name(f"\\{path}.{pin.str()[1:]}"), signal.size())
            for cell in pair.values():
                miter.connect(cell.getPort(pin), shared)
        else:
            box_inputs.append((f"{path}.{pin.str()[1:]}", signal, twin))
    for cell in pair.values():
        miter.remove(cell)
if boxed and not boxes_found:
    fail(f"no instance of {' '.join(boxed)}")

# added clock gates
gate_count = {copy: 0 for copy in COPIES}
for cell in miter.cells_.values():
    if cell.type.str() == "\\" + GATE_CELL:
        copy = split_copy(cell.name.str())[0]
        if copy is None:
            fail(f"gate {cell.name.str()} belongs to neither copy")
        gate_count[copy] += 1
added_gates = gate_count["gate"] - gate_count["gold"]
if added_gates <= 0 and mode == "miter":
    fail(f"the gated copy holds no added clock gate ({gate_count['gate']} against {gate_count['gold']})")

# register names of every flop bit, before the flops are rewritten
flop_keys = {}
with_reset = set()
for cell in miter.cells_.values():
    if cell.type.str() not in FLOPS:
        continue
    keys = []
    for bit in bits_of(port(cell, "Q")):
        if bit.wire is None:
            fail(f"{cell.name.str()} drives a constant")
        copy, local = split_copy(bit.wire.name.str())
        if copy is None:
            fail(f"{cell.name.str()} drives {bit.wire.name.str()}, which belongs to neither copy")
        keys.append((copy, local, bit.offset))
    flop_keys[cell.name.str()] = keys
    if cell.type.str() in ASYNC_FLOPS:
        with_reset.add(cell.name.str())

# Each asynchronous reset acts only at an edge of the flop's own clock, as in
# the testbench when the reset is held from time 0. This comes before the
# gates, so that a reset waits for the gate like any load.
run("async2sync " + " ".join(f"miter/t:{kind}" for kind in sorted(ASYNC_FLOPS)))


def alias_map(module):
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
            union(port(cell, "A"), port(cell, "Y"))
    return lambda bit: find(key(bit))


# Each flop behind a gate becomes an enabled flop on the gate's clock, with
# GATE | SCE as its enable. Any other load of a gated clock is refused.
def gates_to_enables(module):
    canonical = alias_map(module)
    gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\" + GATE_CELL]
    gate_of = {canonical(bits_of(port(gate, "GCLK"))[0]): gate for gate in gates}
    loads = {gate.name.str(): [] for gate in gates}
    for cell in module.cells_.values():
        for pin, signal in cell.connections().items():
            if not cell.input(pin):
                continue
            for bit in bits_of(signal):
                gate = gate_of.get(canonical(bit))
                if gate is not None and gate is not cell:
                    loads[gate.name.str()].append((cell, pin))
                    break
    converted = set()
    for gate in gates:
        if not loads[gate.name.str()]:
            fail(f"{gate.name.str()} clocks no register")
        clock = port(gate, "CLK")
        enable = module.Or(name(f"{gate.name.str()}$enable"), port(gate, "GATE"), port(gate, "SCE"))
        for cell, pin in loads[gate.name.str()]:
            kind = cell.type.str()
            if pin.str() != "\\CLK" or kind not in ("$dff", "$dffe"):
                fail(f"the clock of {gate.name.str()} reaches {cell.name.str()} ({kind}) at {pin.str()}")
            if not cell.getParam(name("\\CLK_POLARITY")).as_bool():
                fail(f"{cell.name.str()} takes the gated clock on its falling edge")
            cell.setPort(name("\\CLK"), clock)
            if kind == "$dffe":
                own = port(cell, "EN")
                if not cell.getParam(name("\\EN_POLARITY")).as_bool():
                    own = module.Not(name(f"{cell.name.str()}$enable_n"), own)
                cell.setPort(name("\\EN"), module.And(name(f"{cell.name.str()}$enable"), own, enable))
            else:
                cell.type = name("$dffe")
                cell.setPort(name("\\EN"), enable)
            cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
            converted.add(cell.name.str())
        module.remove(gate)
    return converted


converted = gates_to_enables(miter)
converted_bits = sum(port(miter.cell(name(cell_name)), "Q").size() for cell_name in converted)

# one clock, since every flop is stepped at once
canonical = alias_map(miter)
clocks = {canonical(bits_of(port(cell, "CLK"))[0])
          for cell in miter.cells_.values() if cell.type.str() in FLOPS}
if len(clocks) != 1:
    fail(f"{len(clocks)} clocks, where the miter steps one")

# plain flops, so that D is the next value
run("dffunmap miter")
miter = design.module(name("\\miter"))
for cell_name in flop_keys:
    cell = miter.cell(name(cell_name))
    if cell is None or cell.type.str() != "$dff":
        fail(f"{cell_name} is not a plain flop after unmapping")

# bits paired by register name
bit_cells = {}
for cell_name, keys in flop_keys.items():
    for index, key in enumerate(keys):
        if key in bit_cells:
            fail(f"two flops drive {key[1]} [{key[2]}]")
        bit_cells[key] = (cell_name, index)

registers = {}
for (copy, local, offset), place in bit_cells.items():
    registers.setdefault(local, {}).setdefault(copy, {})[offset] = place

# A don't-care register stays unpaired only where the gated copy clocks it
# through a gate. One on the free clock is paired like any other.
stale = sorted(dont_care - set(registers))
if stale:
    fail(f"don't-care registers of the gate list not in this module: {' '.join(stale)}")
listed = {register for register in dont_care
          if any(cell_name in converted for cell_name, _ in registers[register].get("gate", {}).values())}
stale = sorted(unpaired - set(registers))
if stale:
    fail(f"registers of {qualified_list} not in this module: {' '.join(stale)}")
apart = listed | unpaired

# Invariants hold from the second step on. They are checked in the invariant
# mode and assumed in the miter.
run("chformal -lower miter")
invariant_cells = [cell for cell in miter.cells_.values() if cell.type.str() in ("$assert", "$assume", "$cover")]
if invariants and not invariant_cells:
    fail(f"no invariants in {invariants}")
if mode == "invariants" and not invariant_cells:
    fail("no invariants to prove")

initial = miter.Initstate(name("$gating$initstate"))
always = ys.SigSpec(ys.Const(1, 1))
after_start = miter.Not(name("$gating$after_start"), initial)
for cell in invariant_cells:
    if cell.type.str() != "$assert":
        fail(f"{cell.name.str()} is not an assertion")
    copy = split_copy(cell.name.str())[0]
    if copy != "gold":
        fail(f"invariant {cell.name.str()} is not in the reference copy")
    cell.setPort(name("\\EN"), miter.And(name(f"{cell.name.str()}$enable"), port(cell, "EN"), after_start))
    if mode == "miter":
        cell.type = name("$assume")


def check(label, signal, enable):
    if mode != "invariants":
        miter.addAssert(name("\\" + label), signal, enable)


# Don't-care registers keep a flop in each copy, start equal and are not
# compared. A pair whose gated flop also holds such bits stays apart, starts
# equal and is compared in every step. Every other gated flop is merged below.
merged_cells = set()
kept = []
report = []
pair_count = 0
pair_bits = 0
unchecked_bits = 0
unpaired_bits = 0
hidden_bits = 0

cell_bits = {}
for (copy, local, offset), (cell_name, index) in bit_cells.items():
    cell_bits.setdefault(cell_name, []).append((copy, local, offset))
for cell_name, keys in cell_bits.items():
    if keys[0][0] != "gate":
        continue
    if all(local not in apart and ("gold", local, offset) in bit_cells for _, local, offset in keys):
        merged_cells.add(cell_name)

next_pairs = {}
for local in sorted(registers):
    copies = registers[local]
    offsets = sorted(set(copies.get("gold", {})) | set(copies.get("gate", {})))
    missing = [copy for copy in COPIES if set(copies.get(copy, {})) != set(offsets)]
    if missing:
        fail(f"register {local} is not the same in both copies ({' '.join(missing)} lacks bits)")
    if local in apart:
        gold = concat(bits_of(port(miter.cell(name(copies["gold"][o][0])), "Q"))[copies["gold"][o][1]] for o in offsets)
        gate = concat(bits_of(port(miter.cell(name(copies["gate"][o][0])), "Q"))[copies["gate"][o][1]] for o in offsets)
        miter.addAssume(name(f"\\start_{local}"), miter.Eq(name(f"$gating$start${local}"), gold, gate), initial)
        if local in listed:
            report.append(f"unchecked {local} ({len(offsets)} bits)")
            unchecked_bits += len(offsets)
        elif local in hidden:
            report.append(f"unpaired {local} ({len(offsets)} bits), read through compared outputs")
            hidden_bits += len(offsets)
        else:
            report.append(f"unpaired {local} ({len(offsets)} bits), read through its output")
            unpaired_bits += len(offsets)
        continue
    pair_count += 1
    pair_bits += len(offsets)
    merged = [o for o in offsets if copies["gate"][o][0] in merged_cells]
    loose = [o for o in offsets if copies["gate"][o][0] not in merged_cells]
    if merged:
        next_pairs[local] = merged
    if loose:
        gold = concat(bits_of(port(miter.cell(name(copies["gold"][o][0])), "Q"))[copies["gold"][o][1]] for o in loose)
        gate = concat(bits_of(port(miter.cell(name(copies["gate"][o][0])), "Q"))[copies["gate"][o][1]] for o in loose)
        same = miter.Eq(name(f"$gating$same${local}"), gold, gate)
        miter.addAssume(name(f"\\start_{local}"), same, initial)
        check(f"equal_{local}", same, always)
        kept.append(local)
    report.append(f"paired {local} ({len(offsets)} bits{', kept apart' if loose else ''})")

# The gated flop's output becomes the reference flop's, and both next values
# are asserted equal, so the copies stay equal until an assertion fails. A
# register without a reset is compared from the second step on: its value after
# the first edge, in reset, is the reference's. A register that copies another
# in every cycle (a bank's read register) matches its source from then on in the
# reference alone, and nothing reads it before its next load.
for local, offsets in next_pairs.items():
    copies = registers[local]
    gold_next = []
    gate_next = []
    for offset in offsets:
        gold_cell, gold_index = copies["gold"][offset]
        gate_cell, gate_index = copies["gate"][offset]
        gold_next.append(bits_of(port(miter.cell(name(gold_cell)), "D"))[gold_index])
        gate_next.append(bits_of(port(miter.cell(name(gate_cell)), "D"))[gate_index])
    reset = any(copies[copy][offset][0] in with_reset for copy in COPIES for offset in offsets)
    check(f"same_{local}", miter.Eq(name(f"$gating$next${local}"), concat(gold_next), concat(gate_next)),
          always if reset else after_start)
for cell_name in sorted(merged_cells):
    cell = miter.cell(name(cell_name))
    q = bits_of(port(cell, "Q"))
    sources = []
    for index, (copy, local, offset) in enumerate(flop_keys[cell_name]):
        gold_cell, gold_index = bit_cells[("gold", local, offset)]
        sources.append(bits_of(port(miter.cell(name(gold_cell)), "Q"))[gold_index])
    miter.remove(cell)
    miter.connect(concat(q), concat(sources))

# every output pair, in every step but for the qualified ones
def output_pair(pin):
    gold = miter.wire(name(f"\\gold_{pin}"))
    gate = miter.wire(name(f"\\gate_{pin}"))
    if gold is None or gate is None:
        fail(f"output {pin} is not in both copies")
    return ys.SigSpec(gold), ys.SigSpec(gate)


def compare_by_lane(pin, valid):
    gold, gate = output_pair(pin)
    gold_valid, gate_valid = output_pair(valid)
    lanes = gold_valid.size()
    if gold.size() % lanes:
        fail(f"output {pin} ({gold.size()} bits) does not split into the {lanes} lanes of {valid}")
    width = gold.size() // lanes
    for lane in range(lanes):
        label = f"{pin}_lane{lane}"
        when = miter.Or(name(f"$gating$valid${label}"), gold_valid.extract(lane, 1), gate_valid.extract(lane, 1))
        same = miter.Eq(name(f"$gating$output${label}"), gold.extract(lane * width, width),
                        gate.extract(lane * width, width))
        check(f"output_{label}", same, when)


outputs = 0
for wire in list(miter.wires_.values()):
    text = wire.name.str()
    if not text.startswith("\\gold_"):
        continue
    pin = text[6:]
    outputs += 1
    if pin in qualified:
        compare_by_lane(pin, qualified[pin][0])
        continue
    gold, gate = output_pair(pin)
    check(f"output_{pin}", miter.Eq(name(f"$gating$output${pin}"), gold, gate), always)
if outputs == 0:
    fail("no outputs compared")
missing = sorted(pin for pin in qualified if miter.wire(name(f"\\gold_{pin}")) is None)
if missing:
    fail(f"outputs of {qualified_list} not in this module: {' '.join(missing)}")

# macro pins as outputs
# Where the module has don't-care registers, the pins other than the enable are
# compared only while the macro is enabled. A data input that a don't-care
# register drives (the eigenvector store's write data) is compared only in a
# write, because the macro ignores it in a read.
loose_pins = bool(listed)
alias = alias_map(miter)
dont_care_bits = {alias(bits_of(port(miter.cell(name(cell_name)), "Q"))[index])
                  for register in listed for copy in COPIES
                  for cell_name, index in registers[register][copy].values()}
for path, pins in macro_pins:
    enabled = miter.Or(name(f"$gating$enabled${path}"), pins["gold"]["A_MEN"], pins["gate"]["A_MEN"])
    writing = miter.Or(name(f"$gating$writing${path}"),
                       *(miter.And(name(f"$gating$writing${copy}.{path}"), pins[copy]["A_MEN"], pins[copy]["A_WEN"])
                         for copy in COPIES))
    for pin in MACRO_INPUTS:
        same = miter.Eq(name(f"$gating$pin${path}.{pin}"), pins["gold"][pin], pins["gate"][pin])
        when = always if pin == "A_MEN" or not loose_pins else enabled
        if pin == "A_DIN" and any(alias(bit) in dont_care_bits for copy in COPIES for bit in bits_of(pins[copy][pin])):
            when = writing
            report.append(f"pin {path}.{pin} compared in writes alone")
        check(f"pin_{path}.{pin}", same, when)

# inputs of the cut submodules
for label, gold, gate in box_inputs:
    check(f"input_{label}", miter.Eq(name(f"$gating$input${label}"), gold, gate), always)

# reset over the first steps, then released for good
# The interface asks for a core reset of at least four cycles, so four steps by
# default. A reset during the run is left out, because a register without a
# reset whose gate has no reset term (a bank's read register) then keeps a word
# that the reference replaces, though nothing reads it before its next load.
# The last flop of the count holds its 1, so that no induction returns to reset.
clock = port(next(cell for cell in miter.cells_.values() if cell.type.str() == "$dff"), "CLK")
started = ys.SigSpec(ys.Const(1, 1))
for step in range(reset_steps):
    count = ys.SigSpec(miter.addWire(name(f"\\gating_step{step + 1}"), 1))
    load = started if step + 1 < reset_steps else miter.Or(name("$gating$started"), started, count)
    miter.addDff(name(f"$gating$step{step + 1}$flop"), clock, load, count)
    miter.addAssume(name(f"\\start_step{step + 1}"), miter.Not(name(f"$gating$step{step + 1}$start"), count), initial)
    started = count
reset = ys.SigSpec(miter.wire(name("\\in_" + reset_name)))
miter.addAssume(name("\\reset_at_start"), miter.Eq(name("$gating$reset"), reset, started), always)

run("opt_clean miter")
run("check -assert miter")
run(f"write_rtlil {output}")

summary = (f"{pair_count} register pairs ({pair_bits} bits), {unchecked_bits} don't-care bits unchecked, "
           + (f"{unpaired_bits} bits read through {len(qualified)} qualified outputs, " if qualified else "")
           + (f"{hidden_bits} bits unpaired behind compared outputs, " if hidden else "")
           + f"{added_gates} added gates, {converted_bits} flop bits read as enabled, {outputs} outputs, "
           f"{len(macro_pins)} macros")
with open(report_path, "w") as handle:
    handle.write(f"{summary}, {len(kept)} kept apart\n")
    handle.write("\n".join(report) + "\n")
if mode == "invariants":
    print(f"gating miter: invariant model, {len(invariant_cells)} invariants, {pair_count} registers ({pair_bits} bits)")
else:
    print(f"gating miter: {summary}, {len(invariant_cells)} invariants assumed")
