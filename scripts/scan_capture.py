#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

MODULE = r"^module\s+{top}\s*\(.*?\)\s*;(?P<body>.*?)^endmodule"
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATION = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
MACRO = re.compile(r"^fake(ram|regfile)_\d+x(\d+)$")
CHAINS = 32
BENCH = "scan_capture_tb.dut"


def fail(message):
    print(f"scan_capture: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return f"\\{name} "


def read_netlist(path, top):
    try:
        text = COMMENT.sub("", Path(path).read_text())
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    module = re.search(MODULE.format(top=re.escape(top)), text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    cells = {}
    for statement in module.group("body").split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATION:
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not traced: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group("pins"))}
        cells[plain(match.group("name"))] = (match.group("master"), pins)
    return cells


# CHAIN TRACE
# Each chain is followed from its scan_in port through repeaters to exactly one scan input or scan_out port,
# then on from that flop's QN. A link counts its inverters.
def trace_chains(cells, path):
    loads = {}
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master):
            loads.setdefault(pins.get("SI"), []).append(("flop", name))
        elif REPEATER.match(master):
            loads.setdefault(pins.get("A"), []).append(("repeater", name))

    def next_link(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for kind, name in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", name, inverted))
                else:
                    master, pins = cells[name]
                    output = pins.get("Y")
                    if output:
                        pending.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        links = []
        while True:
            found = next_link(net)
            if len(found) != 1:
                fail(f"{path}: chain {chain} has {len(found)} links after {len(flops)} flops, at net {net}")
            kind, target, inverted = found[0]
            links.append(int(inverted))
            if kind == "port":
                if target != chain:
                    fail(f"{path}: chain {chain} ends at scan_out[{target}]")
                break
            if target in flops:
                fail(f"{path}: chain {chain} loops at {target}")
            flops.append(target)
            net = cells[target][1].get("QN")
            if not net:
                fail(f"{path}: scan flop {target} has no QN net")
        chains.append({"flops": flops, "links": links})
    return chains


def prepare(args):
    layout = read_netlist(args.layout, args.top)
    synth = read_netlist(args.synth, args.top)
    chains = trace_chains(layout, args.layout)

    # FLOP MAP
    # Scan swap keeps instance names, so a chained flop is the synthesized flop of the same name.
    # Spare scan flops (named by the spare prefix) have every input tied and stand on no chain.
    chained = [name for chain in chains for name in chain["flops"]]
    spares = {name for name, (master, _) in layout.items()
              if SCAN_FLOP.match(master) and plain(name).startswith(args.spare_prefix)}
    if spares & set(chained):
        fail(f"spare flops on a chain: {sorted(spares & set(chained))[:5]}")
    scan_flops = {name for name, (master, _) in layout.items() if SCAN_FLOP.match(master)} - spares
    if len(set(chained)) != len(chained) or set(chained) != scan_flops:
        fail(f"the chains hold {len(set(chained))} flops of {len(scan_flops)} scan flops in {args.layout}")
    synth_flops = {name for name, (master, _) in synth.items() if PLAIN_FLOP.match(master)}
    missing = sorted(set(chained) - synth_flops)
    if missing:
        fail(f"{len(missing)} chained flops have no flop of their name in {args.synth}: {missing[:5]}")
    unchained = sorted(synth_flops - set(chained))
    try:
        synchronizers = sorted(Path(args.sync).read_text().split())
    except OSError as error:
        fail(f"cannot read the synchronizer list: {error}")
    if unchained != synchronizers:
        fail(f"flops of {args.synth} off the chains {unchained[:8]} are not the synchronizers {synchronizers}")

    # MACROS
    macros = {}
    for netlist, path in ((layout, args.layout), (synth, args.synth)):
        found = {}
        for name, (master, _) in netlist.items():
            match = MACRO.match(master)
            if match:
                found[name] = (master, "rd_out" if match.group(1) == "ram" else "rdata_out", int(match.group(2)))
        if macros and found != macros:
            fail(f"the macros of {path} differ from those of {args.layout}")
        macros = found
    if not macros:
        fail(f"no macros in {args.layout}")

    # STATE
    # Every flop gets a random QN, every macro a random read word held through the capture edge.
    generator = random.Random(args.seed)
    state = {name: generator.getrandbits(1) for name in chained}
    read_data = {name: generator.getrandbits(width) for name, (_, _, width) in sorted(macros.items())}

    # SHIFT-IN STREAM
    # Flop p of a chain takes the bit that enters p cycles before the last of the load, inverted once by
    # each flop and link on the way.
    cycles = max(len(chain["flops"]) for chain in chains)
    stream = [[0] * CHAINS for _ in range(cycles)]
    for index, chain in enumerate(chains):
        parity = 0
        for position, name in enumerate(chain["flops"]):
            parity ^= chain["links"][position] ^ 1
            stream[cycles - 1 - position][index] = state[name] ^ parity

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "shift_in.mem", "w") as file:
        for bits in stream:
            file.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    (out / "capture.json").write_text(json.dumps({"cycles": cycles, "chains": chains, "state": state}))

    # HOOKS
    # Hierarchical forces cannot be built at run time, so each simulation gets a module of its own. The
    # reference holds each flop's QN net, which has no other driver, through the capture edge, so that no
    # flop output moves at that edge. It loads the flop itself through the model's inverted D (int_fwire_d),
    # because a forced D pin would force the whole net that it shares with other loads. LVT and SLVT flops
    # are the simulation's wrappers around the RVT model, instance "model".
    def inner(name):
        flavor = synth[name][0].rsplit("_", 1)[1]
        return f"{BENCH}.{escaped(name)}" + ("" if flavor == "R" else ".model")

    def hooks(path, reference):
        lines = ["module capture_hooks;", "", "  task automatic force_macros();"]
        for name, (_, port, width) in sorted(macros.items()):
            lines.append(f"    force {BENCH}.{escaped(name)}.{port} = {width}'h{read_data[name]:x};")
        lines += ["  endtask", "", "  task automatic release_macros();"]
        for name, (_, port, _) in sorted(macros.items()):
            lines.append(f"    release {BENCH}.{escaped(name)}.{port};")
        lines += ["  endtask", "", "  task automatic force_state();"]
        if reference:
            for name in chained:
                lines.append(f"    force {BENCH}.{escaped(name)}.QN = 1'b{state[name]};")
                lines.append(f"    force {inner(name)}.int_fwire_d = 1'b{state[name]};")
        lines += ["  endtask", "", "  task automatic release_flop_inputs();"]
        if reference:
            lines += [f"    release {inner(name)}.int_fwire_d;" for name in chained]
        lines += ["  endtask", "", "  task automatic release_state();"]
        if reference:
            lines += [f"    release {BENCH}.{escaped(name)}.QN;" for name in chained]
        lines += ["  endtask", "", "  task automatic dump_state(int file);"]
        if reference:
            lines += [f"    $fwrite(file, \"%b\\n\", {BENCH}.{escaped(name)}.QN);" for name in chained]
        lines += ["  endtask", "", f"  localparam int FLOPS = {len(chained) if reference else 0};", "",
                  "endmodule", ""]
        Path(path).write_text("\n".join(lines))

    hooks(out / "hooks_reference.sv", True)
    hooks(out / "hooks_layout.sv", False)
    print(f"scan_capture: {len(chains)} chains, {len(chained)} flops, {len(macros)} macros, "
          f"{len(unchained)} synchronizer flops off the chains, {cycles} shift cycles")


def expect(args):
    try:
        prepared = json.load(open(Path(args.prepared) / "capture.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read the prepared chains: {error}")
    chains = prepared["chains"]
    chained = [name for chain in chains for name in chain["flops"]]
    try:
        lines = Path(args.reference).read_text().split()
    except OSError as error:
        fail(f"cannot read the reference state: {error}")
    if len(lines) != len(chained) + 1:
        fail(f"{args.reference} holds {len(lines)} values, not {len(chained)} flops and the outputs")
    captured = dict(zip(chained, lines))
    unknown = [name for name, value in captured.items() if value not in ("0", "1")]
    if unknown:
        fail(f"the reference leaves {len(unknown)} flops unknown after the capture: {unknown[:5]}")
    if not re.fullmatch(r"[01]+", lines[-1]):
        fail(f"the reference leaves outputs unknown before the capture: {lines[-1]}")

    # SHIFT-OUT STREAM
    # After k shifts scan_out shows flop L - 1 - k, inverted by the k flops after it and every link from
    # its QN onward. Cycles past a chain's end are not compared.
    cycles = prepared["cycles"]
    stream = [["x"] * CHAINS for _ in range(cycles)]
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        parity = chain["links"][len(flops)]
        for shifts in range(len(flops)):
            position = len(flops) - 1 - shifts
            stream[shifts][index] = str(int(captured[flops[position]]) ^ parity)
            parity ^= chain["links"][position] ^ 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expected.mem", "w") as file:
        for bits in stream:
            file.write("".join(reversed(bits)) + "\n")
    (out / "outputs.mem").write_text(lines[-1] + "\n")
    print(f"scan_capture: expected shift-out of {len(chained)} flops and {len(lines[-1])} output bits")


def main():
    parser = argparse.ArgumentParser(description="data for the scan capture simulation: chains traced in the "
                                                 "layout netlist, a random state, and the reference's result")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains, draw the state, write streams and hooks")
    first.add_argument("--layout", required=True, help="layout netlist with the chains")
    first.add_argument("--synth", required=True, help="synthesized netlist, the reference")
    first.add_argument("--sync", required=True, help="synchronizer flops, the only flops off the chains")
    first.add_argument("--top", default="ats_agent")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells, which are on no chain")
    first.add_argument("--out", required=True)
    second = commands.add_parser("expect", help="expected shift-out from the reference's captured state")
    second.add_argument("--prepared", required=True, help="folder written by prepare")
    second.add_argument("--reference", required=True, help="QN of every chained flop, then the outputs")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        expect(args)


if __name__ == "__main__":
    main()
