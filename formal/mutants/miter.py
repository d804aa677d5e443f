# Gold and mutant copies of one unit under a check wrapper, with a shared power-up state
import os
import re
import sys

from pyosys import libyosys as ys

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}

unit = os.environ["MITER_UNIT"]
sources = os.environ["MITER_SOURCES"].split()
wrapper = os.environ["MITER_WRAPPER"]
output = os.environ["MITER_OUT"]
copies = {"gold": os.environ["MITER_GOLD"]}
if os.environ.get("MITER_GATE"):
    copies["gate"] = os.environ["MITER_GATE"]
boxes = os.environ.get("MITER_BOXES", "").split()
same_state = os.environ.get("MITER_SAME_STATE")
diverging = re.compile(os.environ.get("MITER_DIVERGING", "^$"))
models = os.environ.get("MITER_MODELS", "").split()

# Macro ports that matter only while their enable is high
MACRO_PORTS = {
    "fakeregfile_128x64": {
        "outputs": ["rdata_out"],
        "clocks": ["rclk", "wclk"],
        "enabled": {"ren_in": ["raddr_in"], "wen_in": ["waddr_in", "wdata_in", "wmask_in"]},
    },
}

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# Each copy is elaborated on its own and flattened, without the RTL's own checks
for copy, root in copies.items():
    files = " ".join(models + [os.path.join(root, source) for source in sources])
    run("design -reset")
    for box in boxes:
        run(f"read_verilog -sv -lib {box}")
    run(f"read_slang --top {unit} --ignore-assertions --ignore-timing {files}")
    run(f"hierarchy -top {unit}")
    run("proc")
    run("flatten")
    run("memory -nomap")
    run("memory_map")
    # An array read past its end is the same bits in both copies, not a fresh unknown
    run("chtype -map $shiftx $shift")
    run("setundef -zero")
    run("opt_clean")
    run(f"rename {unit} {copy}")
    run(f"hierarchy -top {copy}")
    run(f"design -stash {copy}_design")

run("design -reset")
for copy in copies:
    run(f"design -copy-from {copy}_design -as {copy} {copy}")
for box in boxes:
    run(f"read_verilog -sv -lib {box}")
defines = " ".join(f"-D{name}" for name in os.environ.get("MITER_DEFINES", "").split())
run(f"read_verilog -sv -formal {defines} {wrapper}")
run("hierarchy -check -top check")
run("proc")
run("flatten")
run("opt_clean")
check = design.module(ys.IdString("\\check"))


# Probes: wrapper nets named after an internal net of a copy, for invariants
for wire in list(check.wires_.values()):
    if not wire.has_attribute(ys.IdString("\\probe")):
        continue
    target = check.wire(ys.IdString("\\" + wire.get_string_attribute(ys.IdString("\\probe"))))
    if target is None or target.width != wire.width:
        sys.exit(f"miter: probe {wire.name.str()} finds no net of its width")
    check.connect(ys.SigSpec(wire), ys.SigSpec(target))


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def all_true(name, terms):
    result = terms[0]
    for index, term in enumerate(terms[1:]):
        result = check.And(ys.IdString(f"{name}_and{index}"), result, term)
    return result


# Macros: both copies read one shared value, and must drive the same enables,
# and the same address and data while an enable is high
macro_cells = {}
for cell in list(check.cells_.values()):
    kind = cell.type.str()[1:]
    if kind in MACRO_PORTS:
        copy, _, path = cell.name.str()[1:].partition(".")
        macro_cells.setdefault(path, {})[copy] = cell
for path, pair in sorted(macro_cells.items()):
    if sorted(pair) != ["gate", "gold"]:
        sys.exit(f"miter: macro {path} is not in both copies")
    gold_cell, gate_cell = pair["gold"], pair["gate"]
    ports = MACRO_PORTS[gold_cell.type.str()[1:]]
    tag = "$box_" + path.replace(".", "_")
    for name in ports["outputs"]:
        width = port(gold_cell, name).size()
        shared = check.addWire(ys.IdString(f"\\box.{path}.{name}"), width)
        shared.port_input = True
        check.connect(port(gold_cell, name), ys.SigSpec(shared))
        check.connect(port(gate_cell, name), ys.SigSpec(shared))
    terms = []
    for name in ports["clocks"]:
        terms.append(check.Eq(ys.IdString(f"{tag}_{name}"), port(gold_cell, name), port(gate_cell, name)))
    for enable, qualified in ports["enabled"].items():
        same = [check.Eq(ys.IdString(f"{tag}_{enable}"), port(gold_cell, enable), port(gate_cell, enable))]
        values = [check.Eq(ys.IdString(f"{tag}_{name}"), port(gold_cell, name), port(gate_cell, name))
                  for name in qualified]
        idle = check.Not(ys.IdString(f"{tag}_{enable}_idle"), port(gold_cell, enable))
        terms += same + [check.Or(ys.IdString(f"{tag}_{enable}_ok"), idle, all_true(f"{tag}_{enable}", values))]
    check.addAssert(ys.IdString("\\macro_pins_" + path.replace(".", "_")), all_true(tag, terms),
                    ys.SigSpec(ys.State.S1, 1))
    check.remove(gold_cell)
    check.remove(gate_cell)
check.fixup_ports()
if macro_cells:
    print(f"miter: {len(macro_cells)} macros shared", file=sys.stderr)

# Clock gates on clk: a flop behind the gate loads on clk while the gate's
# enable is high, which is what the gate's latch passes at the edge
def net_name(signal):
    return signal.as_wire().name.str() if signal.size() == 1 and signal.is_wire() else ""


inverters = {}
for cell in check.cells_.values():
    if cell.type.str() == "$not" and net_name(port(cell, "A")) == "\\clk":
        inverters[net_name(port(cell, "Y"))] = cell
gates = {}
for cell in list(check.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_L":
        if not net_name(port(cell, "GCLK")):
            sys.exit(f"miter: clock gate {cell.name.str()} drives no plain net")
        gates[net_name(port(cell, "GCLK"))] = cell
gated_flops = 0
falling_flops = []
for cell in list(check.cells_.values()):
    if cell.type.str() not in ("$dff", "$dffe") or not cell.hasPort(ys.IdString("\\CLK")):
        continue
    if net_name(port(cell, "CLK")) not in gates:
        continue
    gate = gates[net_name(port(cell, "CLK"))]
    gate_clock = net_name(port(gate, "CLK"))
    if gate_clock != "\\clk" and gate_clock not in inverters:
        sys.exit(f"miter: {cell.name.str()} is behind a gate that is not on clk")
    if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
        sys.exit(f"miter: {cell.name.str()} loads on the falling edge of its gated clock")
    name = cell.name.str()
    enable = check.Or(ys.IdString(f"{name}_gate_enable"), port(gate, "ENA"), port(gate, "SE"))
    if cell.type.str() == "$dffe":
        own = port(cell, "EN")
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 1:
            own = check.Not(ys.IdString(f"{name}_own_enable"), own)
        enable = check.And(ys.IdString(f"{name}_both_enables"), enable, own)
    data, state = port(cell, "D"), port(cell, "Q")
    check.remove(cell)
    clock = ys.SigSpec(check.wire(ys.IdString("\\clk")))
    if gate_clock == "\\clk":
        check.addDffe(ys.IdString(name), clock, enable, data, state, True, True)
    else:
        # A gate on the inverted clock loads at the falling edge, half a cycle
        # early. Every signal holds through a cycle here, so we keep the flop
        # on the rising edge and let its readers see the data while enabled.
        if not state.is_wire():
            sys.exit(f"miter: {name} does not drive a whole net")
        register = state.as_wire().name.str()
        check.rename(state.as_wire(), ys.IdString(register + "_early"))
        held = ys.SigSpec(check.addWire(ys.IdString(register), data.size()))
        check.addDffe(ys.IdString(name), clock, enable, data, held, True, True)
        check.addMux(ys.IdString(f"{name}_early"), held, data, enable, state)
        falling_flops.append(register[1:])
    gated_flops += 1
for cell in gates.values():
    check.remove(cell)
for cell in check.cells_.values():
    for signal in cell.connections_.values():
        for bit in signal.to_sigbit_vector():
            if bit.wire and bit.wire.name.str() in gates:
                sys.exit(f"miter: {cell.name.str()} still reads gated clock {bit.wire.name.str()}")
if gates:
    print(f"miter: {len(gates)} clock gates, {gated_flops} flops now enabled on clk", file=sys.stderr)
for name in falling_flops:
    print(f"miter: {name} loads at the falling edge of clk", file=sys.stderr)

# Flop outputs by name, one entry a bit
flop_bits = {"gold": {}, "gate": {}}
unnamed = []
for cell in check.cells_.values():
    if cell.type.str() not in FLOP_TYPES:
        continue
    owner = [copy for copy in copies if f"{copy}." in cell.name.str()]
    if not owner:
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        name = bit.wire.name.str() if bit.wire else ""
        prefix = f"\\{owner[0]}."
        if name.startswith(prefix):
            flop_bits[owner[0]][(name[len(prefix):], bit.offset)] = bit
        else:
            unnamed.append(f"{cell.name.str()} {name}")

for name in unnamed:
    print(f"miter: flop without a name {name}", file=sys.stderr)
if unnamed:
    sys.exit("miter: flops could not be paired")
if "gate" not in copies:
    print(f"miter: {len(flop_bits['gold'])} flop bits in the one copy", file=sys.stderr)
    run("opt_clean")
    run(f"write_rtlil {output}")
    sys.exit()

# Both copies start in one arbitrary state: each pair of flops is equal in the first step
shared = sorted(set(flop_bits["gold"]) & set(flop_bits["gate"]))
gold_only = sorted(set(flop_bits["gold"]) - set(flop_bits["gate"]))
gate_only = sorted(set(flop_bits["gate"]) - set(flop_bits["gold"]))
gold_state = ys.SigSpec()
gate_state = ys.SigSpec()
for key in shared:
    gold_state.append(ys.SigSpec(flop_bits["gold"][key], 1))
    gate_state.append(ys.SigSpec(flop_bits["gate"][key], 1))

first_step = check.Initstate(ys.IdString("$power_up_first"))
equal_at_power_up = check.Eq(ys.IdString("$power_up_equal"), gold_state, gate_state)
check.addAssume(ys.IdString("$power_up_assume"), equal_at_power_up, first_step)

print(f"miter: {len(shared)} flop bits tied, {len(gold_only)} only in gold, {len(gate_only)} only in gate",
      file=sys.stderr)
for name, offset in gold_only + gate_only:
    print(f"miter: untied {name}[{offset}]", file=sys.stderr)
if not shared:
    sys.exit("miter: flops could not be paired")

# With MITER_SAME_STATE the copies' flops must stay equal, but for the ones
# that MITER_DIVERGING names, which the wrapper's invariants cover
if same_state:
    kept = [key for key in shared if not diverging.search(key[0])]
    gold_kept = ys.SigSpec()
    gate_kept = ys.SigSpec()
    for key in kept:
        gold_kept.append(ys.SigSpec(flop_bits["gold"][key], 1))
        gate_kept.append(ys.SigSpec(flop_bits["gate"][key], 1))
    equal = check.Eq(ys.IdString("$same_state_equal"), gold_kept, gate_kept)
    check.addAssert(ys.IdString("\\same_state"), equal, ys.SigSpec(ys.State.S1, 1))
    left = sorted({key[0] for key in shared} - {key[0] for key in kept})
    print(f"miter: {len(kept)} flop bits kept equal, free: {' '.join(left)}", file=sys.stderr)

run("opt_clean")
run(f"write_rtlil {output}")
