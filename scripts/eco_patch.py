#!/usr/bin/env python3
"""Functional ECO patch: the logic that a changed RTL needs, taken from its synthesized netlist and fitted into
a routed netlist. The registers of both netlists share their names. Every net of both is simulated under the
same random register and input values, and a net of the new netlist whose values match a net of the routed one
is taken from there; the rest is copied gate by gate. The edits go to a file that the layout stage applies."""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEGMENT = 2048
DENSITIES = (1, 3, -3, 5, -5)      # 1 in 2, 8 and 32 set, or clear for a negative count
WIDTH = SEGMENT * len(DENSITIES)
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}


class PatchError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
            if match:
                cell = {"inputs": set(), "outputs": {}, "kind": "logic"}
                cells[match.group(1)] = cell
                cell_depth = depth + 1
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth + 1
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["kind"] = "sequential"
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "clock_gate"
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                    if match:
                        if match.group(1) == "input":
                            cell["inputs"].add(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    # A cell with an output that no function gives, such as a memory, is a black box
    for cell in cells.values():
        if cell["kind"] == "logic" and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "black_box"
    return cells


def compile_function(expression, inputs):
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda v: constant
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(inputs, key=len, reverse=True)
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']" if match.group(1) in inputs
                  else match.group(1), text)
    code = code.replace("1'b1", str(MASK)).replace("1'b0", "0")
    if re.search(r"[A-Za-z_]", re.sub(r"v\['\w+'\]", "", code)):
        raise PatchError(f"unparsed function {expression!r} over {names}")
    return eval(f"lambda v: ({code}) & {MASK}")


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}          # port name -> direction
        self.insts = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.aliases = {}        # net -> net it is assigned from
        self.read(path, cells)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text in CONSTANTS:
            return text
        match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", text)
        if match:
            return "\\" + match.group(1) + (match.group(2) or "")
        if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
            return text
        raise PatchError(f"unparsed net {text!r}")

    def read(self, path, cells):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = self.split(text)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            if statement.startswith(("input", "output", "inout")):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                direction, bus, high, low, names = match.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = name.strip()
                    if bus:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    else:
                        self.ports[name] = direction
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[self.net_name(match.group(1))] = self.net_name(match.group(2))
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise PatchError(f"{path}: unparsed statement {statement[:120]!r}")
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            if master not in cells:
                # Fill, decap and tap cells have no Liberty view and no signal pins
                if re.search(r"\.\w+\s*\(\s*[^\s)]", body):
                    raise PatchError(f"{path}: {name} is a {master}, which no Liberty file holds")
                continue
            self.insts[name] = master
            connections = {}
            pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)"
            for pin, net in re.findall(pattern, body):
                if not net.strip():
                    continue
                output = pin in cells[master]["outputs"]
                if net.startswith("{"):
                    bits = [self.net_name(item) for item in net[1:-1].split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin, self.net_name(net))]
                for pin_name, bit in pairs:
                    connections[pin_name] = bit
                    if bit in CONSTANTS:
                        continue
                    if output:
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))
            self.pins[name] = connections
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    @staticmethod
    def split(text):
        statements, start, index, length = [], 0, 0, len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                while index < length and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                statements.append(text[start:index])
                start = index + 1
            index += 1
        statements.append(text[start:])
        return statements

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def random_state():
    """Random values of one source: a segment for each density, so that wide AND and OR terms, such as a
    one-hot select, see both values often enough."""
    value = 0
    for index, density in enumerate(DENSITIES):
        word = (1 << SEGMENT) - 1
        if density == 1:
            word = random.getrandbits(SEGMENT)
        else:
            for _ in range(abs(density)):
                word &= random.getrandbits(SEGMENT)
            if density < 0:
                word ^= (1 << SEGMENT) - 1
        value |= word << (index * SEGMENT)
    return value


def db_name(name):
    """The database's name of an instance or net written in Verilog form."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# SIMULATION
class Simulator:
    def __init__(self, netlist, cells, sources, functions):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.functions = functions
        self.values = {}

    def source_value(self, key):
        if key not in self.sources:
            self.sources[key] = random_state()
        return self.sources[key]

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            resolved = netlist.resolve(current)
            if resolved in CONSTANTS:
                values[current] = CONSTANTS[resolved]
                stack.pop()
                continue
            if resolved != current:
                if resolved in values:
                    values[current] = values[resolved]
                    stack.pop()
                else:
                    stack.append(resolved)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = self.source_value(("undriven", netlist.path, current))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[current] = self.source_value(("port", pin))
                stack.pop()
                continue
            master = netlist.insts[inst]
            cell = self.cells[master]
            if cell["kind"] == "sequential":
                # Registers by name: QN is the complement of the register's random state
                state = self.source_value(("register", inst))
                values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            function = cell["outputs"].get(pin)
            if cell["kind"] in ("clock_gate", "black_box") or function is None:
                values[current] = self.source_value(("output", inst, pin))
                stack.pop()
                continue
            inputs = netlist.pins[inst]
            missing = [inputs[name] for name in cell["inputs"] if name in inputs and inputs[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function, cell["inputs"])
            arguments = {name: values[inputs[name]] if name in inputs else 0 for name in cell["inputs"]}
            values[current] = self.functions[key](arguments)
            stack.pop()
        return values[net]


def build_patch(changed, routed, cells, signature, reached, refused, new_registers, changed_registers, prefix):
    def is_register(netlist, inst):
        return cells[netlist.insts[inst]]["kind"] == "sequential"

    simulator = signature["simulator"]
    new_cells = {}
    new_nets = {}
    mapped = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{prefix}{kind}{counter[0]}"

    def map_net(net):
        net = changed.resolve(net)
        if net in mapped:
            return mapped[net]
        if net in CONSTANTS:
            raise PatchError(f"a new cell needs the constant {net}; the patch makes no tie cells")
        driver = changed.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the changed netlist has no driver")
        inst, pin = driver
        value = simulator.value(net)
        if inst == "port":
            result = signature["nets"].get(value, routed.resolve(net) if net in routed.ports else None)
            if result is None:
                raise PatchError(f"input {net} not found in the routed netlist")
            mapped[net] = result
            return result
        if is_register(changed, inst):
            if inst in new_registers:
                result = new_nets.setdefault(net, fresh("net"))
            else:
                result = routed.pins[inst][pin]
            mapped[net] = result
            return result
        if value in signature["nets"] and net not in reached and net not in refused:
            mapped[net] = signature["nets"][value]
            return mapped[net]
        master = changed.insts[inst]
        name = fresh("cell")
        output = fresh("net")
        mapped[net] = output
        new_cells[name] = {"master": master, "source": inst, "pins": {pin: output}}
        for input_pin in sorted(cells[master]["inputs"]):
            if input_pin in changed.pins[inst]:
                new_cells[name]["pins"][input_pin] = map_net(changed.pins[inst][input_pin])
        return output

    connect = []
    for inst in changed_registers:
        connect.append((inst, "D", map_net(changed.pins[inst]["D"]), routed.pins[inst]["D"]))
    flops = {}
    for inst in new_registers:
        master = changed.insts[inst]
        match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            raise PatchError(f"new register {inst} is a {master}, which has no scan twin")
        pins = changed.pins[inst]
        output = changed.resolve(pins["QN"])
        flops[inst] = {
            "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
            "D": map_net(pins["D"]),
            "QN": mapped.get(output) or new_nets.setdefault(output, fresh("net")),
            "clock": changed.resolve(pins["CLK"]),
        }
    for net, name in new_nets.items():
        mapped.setdefault(net, name)

    # CLOCKS OF THE NEW REGISTERS
    # Each takes a leaf of the clock that its register siblings in the changed netlist share.
    for inst, flop in flops.items():
        clock = flop["clock"]
        siblings = sorted(name for name, pin in changed.loads.get(clock, []) if name in routed.insts and
                          is_register(changed, name))
        if not siblings:
            raise PatchError(f"no existing register shares the clock {clock} of {inst}")
        flop["siblings"] = siblings

    # SWEEP
    # Gates whose every output lost its loads go, and in turn the gates that only fed them.
    loads = {net: list(items) for net, items in routed.loads.items()}
    for inst, pin, new, old in connect:
        loads[old] = [item for item in loads.get(old, []) if item != (inst, pin)]
    for cell in new_cells.values():
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]]["inputs"]:
                loads.setdefault(net, []).append(("new", pin))
    for flop in flops.values():
        loads.setdefault(flop["D"], []).append(("new", "D"))
    removed = []
    queue = [old for _, _, _, old in connect]
    while queue:
        net = routed.resolve(queue.pop())
        if loads.get(net) or net in routed.ports or any(loads.get(alias) for alias, target in routed.aliases.items()
                                                         if target == net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        if cells[routed.insts[inst]]["kind"] != "logic" or inst in removed:
            continue
        outputs = [routed.pins[inst][pin] for pin in cells[routed.insts[inst]]["outputs"] if pin in routed.pins[inst]]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(inst)
        for pin, input_net in routed.pins[inst].items():
            if pin in cells[routed.insts[inst]]["inputs"]:
                loads[input_net] = [item for item in loads.get(input_net, []) if item != (inst, pin)]
                queue.append(input_net)
    return {"cells": new_cells, "flops": flops, "connect": connect, "removed": removed, "mapped": mapped}


def check_patch(patch, changed, routed, cells, functions, args, seed):
    """Registers and outputs whose data differ between the patched and the changed netlist under a fresh set
    of patterns, and the reused nets whose values differ from those of the nets they stand for."""
    patched = Netlist.__new__(Netlist)
    patched.path = routed.path + " patched"
    patched.ports = routed.ports
    patched.aliases = routed.aliases
    patched.insts = dict(routed.insts)
    patched.pins = {inst: dict(pins) for inst, pins in routed.pins.items()}
    patched.driver = dict(routed.driver)
    for inst in patch["removed"]:
        for pin, net in patched.pins[inst].items():
            if patched.driver.get(net) == (inst, pin):
                del patched.driver[net]
        del patched.insts[inst]
    for name, cell in patch["cells"].items():
        patched.insts[name] = cell["master"]
        patched.pins[name] = dict(cell["pins"])
        for pin in cells[cell["master"]]["outputs"]:
            patched.driver[cell["pins"][pin]] = (name, pin)
    for inst, flop in patch["flops"].items():
        patched.insts[inst] = flop["master"]
        patched.pins[inst] = {"D": flop["D"], "QN": flop["QN"]}
        patched.driver[flop["QN"]] = (inst, "QN")
    for inst, pin, new, old in patch["connect"]:
        patched.pins[inst][pin] = new
    random.seed(seed)
    sources = {}
    for item in args.hold:
        name, value = item.split("=")
        sources[("port", name)] = MASK if int(value) else 0
    patched_sim = Simulator(patched, cells, sources, functions)
    changed_sim = Simulator(changed, cells, sources, functions)
    mismatches = []
    for inst, master in changed.insts.items():
        if cells[master]["kind"] == "sequential":
            if patched_sim.value(patched.pins[inst]["D"]) != changed_sim.value(changed.pins[inst]["D"]):
                mismatches.append(inst)
    for port, direction in changed.ports.items():
        if direction == "output" and port.split("[")[0] not in args.inserted:
            if patched_sim.value(port) != changed_sim.value(port):
                mismatches.append(port)
    false_matches = set()
    for net, target in patch["mapped"].items():
        if target in routed.driver or target in routed.aliases:
            if patched_sim.value(target) != changed_sim.value(net):
                false_matches.add(net)
    return mismatches, false_matches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="netlist of the routed layout")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="written: the edits, one Tcl list a line")
    parser.add_argument("--report", required=True, help="written: what changed and why")
    parser.add_argument("--hold", nargs="*", default=["test_mode=0", "scan_en=0"],
                        help="inputs held at a value in both netlists")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"],
                        help="outputs that only the layout drives (scan), left out of the comparison")
    parser.add_argument("--prefix", default="eco2_", help="prefix of new instances and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8, help="most rounds of copying and checking")
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    routed = Netlist(args.routed, cells)
    changed = Netlist(args.changed, cells)
    sources = {}
    for item in args.hold:
        name, value = item.split("=")
        sources[("port", name)] = MASK if int(value) else 0
    functions = {}
    routed_sim = Simulator(routed, cells, sources, functions)
    changed_sim = Simulator(changed, cells, sources, functions)

    def is_register(netlist, inst):
        return cells[netlist.insts[inst]]["kind"] == "sequential"

    # SIGNATURES OF THE ROUTED NETLIST
    # Of the nets with one signature, the one fewest gates behind a register or port is taken, so that new logic
    # does not hang on a late net that happens to compute the same function. Then a net driven by a logic cell is
    # preferred to a buffer's copy of it, and a short name to a long one.
    depths = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = routed.driver.get(routed.resolve(current))
            if driver is None or driver[0] == "port" or cells[routed.insts[driver[0]]]["kind"] != "logic":
                depths[current] = 0
                stack.pop()
                continue
            inst = driver[0]
            master = routed.insts[inst]
            inputs = [routed.resolve(routed.pins[inst][pin]) for pin in cells[master]["inputs"]
                      if pin in routed.pins[inst] and routed.pins[inst][pin] not in CONSTANTS]
            waiting = [net for net in inputs if net not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            depths[current] = 1 + max((depths[net] for net in inputs), default=0)
            stack.pop()
        return depths[net]

    def rank(net):
        driver = routed.driver.get(net)
        if driver is None:
            return (0, 3, 0, net)
        inst, pin = driver
        if inst == "port":
            return (0, 2, 0, net)
        master = routed.insts[inst]
        if cells[master]["kind"] != "logic":
            return (0, 0, len(net), net)
        buffer = re.match(r"(BUF|HB\d|DLY|CKINV|INV)", master) is not None
        return (depth(net), 1 if buffer else 0, len(net), net)

    signature = {"simulator": changed_sim, "nets": {}}
    nets = signature["nets"]
    for net in list(routed.driver) + list(routed.aliases):
        driver = routed.driver.get(routed.resolve(net))
        if driver and driver[0] != "port" and cells[routed.insts[driver[0]]]["kind"] == "clock_gate":
            continue
        value = routed_sim.value(net)
        if value in (0, MASK):
            continue
        if value not in nets or rank(net) < rank(nets[value]):
            nets[value] = net

    # REGISTERS AND OUTPUTS THAT CHANGE
    # A register changes when its data differs under the patterns, or when a new register reaches its data.
    # The nets that a new register reaches have no match in the routed netlist, however rarely the patterns
    # tell them apart.
    report = []
    changed_registers = []
    new_registers = sorted(inst for inst in changed.insts if is_register(changed, inst) and inst not in routed.insts)
    fed_back = {}
    for net, target in changed.aliases.items():
        fed_back.setdefault(target, []).append(net)
    reached = set()
    queue = [net for inst in new_registers for pin, net in changed.pins[inst].items()
             if pin in cells[changed.insts[inst]]["outputs"]]
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        queue.extend(fed_back.get(net, []))
        for inst, pin in changed.loads.get(net, []):
            if inst == "port" or cells[changed.insts[inst]]["kind"] != "logic":
                continue
            queue.extend(changed.pins[inst][output] for output in cells[changed.insts[inst]]["outputs"]
                         if output in changed.pins[inst])
    for inst, master in sorted(changed.insts.items()):
        if not is_register(changed, inst) or inst in new_registers:
            continue
        data = changed.pins[inst].get("D")
        if data is None:
            raise PatchError(f"register {inst} ({master}) has no D")
        if changed.resolve(data) in reached or routed_sim.value(routed.pins[inst]["D"]) != changed_sim.value(data):
            changed_registers.append(inst)
    for inst in sorted(routed.insts):
        if is_register(routed, inst) and inst not in changed.insts:
            raise PatchError(f"register {inst} of the routed netlist is not in the changed one")
    other = []
    for inst, master in changed.insts.items():
        kind = cells[master]["kind"]
        if kind == "logic" or kind == "sequential":
            continue
        if inst not in routed.insts:
            raise PatchError(f"{kind} {inst} ({master}) is new; the ECO adds no clock gate or macro")
        for pin in changed.pins[inst]:
            net = changed.pins[inst][pin]
            if pin.split("[")[0] not in cells[master]["inputs"] or pin in ("CLK", "clk"):
                continue
            if routed_sim.value(routed.pins[inst][pin]) != changed_sim.value(net):
                other.append(f"{inst}/{pin}")
    for port, direction in changed.ports.items():
        if direction != "output" or port.split("[")[0] in args.inserted:
            continue
        if routed_sim.value(port) != changed_sim.value(port):
            other.append(port)
    if other:
        raise PatchError(f"inputs other than registers' D change: {other[:10]}; the patch handles registers only")

    # COPY
    # A net of the changed netlist is taken from the routed one when their signatures match and no new register
    # reaches it; otherwise its gate is copied and its inputs are mapped in turn. The patched netlist is then
    # simulated under fresh patterns, and a reused net that they tell apart is copied in the next round.
    refused = set()
    for round_number in range(1, args.rounds + 1):
        patch = build_patch(changed, routed, cells, signature, reached, refused, new_registers, changed_registers,
                            args.prefix)
        mismatches, false_matches = check_patch(patch, changed, routed, cells, functions, args,
                                                args.seed + round_number)
        report.append(f"round {round_number}: {len(patch['cells'])} cells copied, {len(mismatches)} registers and "
                      f"outputs differ, {len(false_matches)} reused nets refused")
        if not mismatches and not false_matches:
            break
        if not false_matches:
            raise PatchError(f"the patched netlist differs from the changed one at {len(mismatches)} registers "
                             f"and outputs, with no reused net to blame: {mismatches[:10]}")
        refused |= false_matches
    else:
        raise PatchError(f"no patch passed its check in {args.rounds} rounds")
    new_cells, flops, connect, removed, mapped = (patch[key] for key in ("cells", "flops", "connect", "removed",
                                                                          "mapped"))

    # EDITS
    edits = []

    def tcl(*words):
        return " ".join("{" + str(word) + "}" for word in words)

    created = {flop["QN"] for flop in flops.values()} | {cell["pins"][pin] for cell in new_cells.values()
                                                         for pin in cells[cell["master"]]["outputs"]}
    for net in sorted(created):
        edits.append(tcl("net", net))
    for name, cell in new_cells.items():
        edits.append(tcl("cell", name, cell["master"]))
        for pin, net in sorted(cell["pins"].items()):
            edits.append(tcl("connect", name, pin, db_name(net)))
    for inst, flop in sorted(flops.items()):
        edits.append(tcl("flop", db_name("\\" + inst), flop["master"]))
        edits.append(tcl("connect", db_name("\\" + inst), "D", db_name(flop["D"])))
        edits.append(tcl("connect", db_name("\\" + inst), "QN", db_name(flop["QN"])))
        edits.append(tcl("siblings", db_name("\\" + inst), *[db_name("\\" + name) for name in flop["siblings"]]))
    for inst, pin, new, old in connect:
        edits.append(tcl("reconnect", db_name("\\" + inst), pin, db_name(new)))
    for inst in removed:
        edits.append(tcl("remove", db_name("\\" + inst) if not re.match(r"^[A-Za-z_][\w$]*$", inst) else inst))
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    report.append(f"routed netlist   {args.routed}: {len(routed.insts)} instances")
    report.append(f"changed netlist  {args.changed}: {len(changed.insts)} instances")
    report.append(f"patterns         {WIDTH} random register and input states, {' '.join(args.hold)}")
    report.append(f"check            every register's data and every output equal under a second set of patterns")
    report.append(f"new registers    {len(new_registers)}")
    for inst in new_registers:
        report.append(f"  new       {inst} ({flops[inst]['master']}), clock {flops[inst]['clock']}, "
                      f"{len(flops[inst]['siblings'])} siblings")
    report.append(f"changed registers {len(changed_registers)}")
    for inst in changed_registers:
        report.append(f"  changed   {inst}")
    report.append(f"cells copied     {len(new_cells)}")
    for name, cell in new_cells.items():
        report.append(f"  copied    {name} ({cell['master']}) from {cell['source']}")
    report.append(f"cells removed    {len(removed)}")
    for inst in removed:
        report.append(f"  removed   {inst} ({routed.insts[inst]})")
    reused = sorted({net for net in mapped.values() if net in routed.driver or net in routed.aliases})
    report.append(f"nets reused      {len(reused)}")
    for net in reused:
        report.append(f"  reused    {net}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
