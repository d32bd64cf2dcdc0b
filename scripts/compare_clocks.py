import argparse
import json
import os
import re
import sys

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
]

# A clock gate passes the clock from CLK to GCLK; other registers and the
# macros end the network.
GATE_PINS = ("CLK", "GCLK")


class Missing(Exception):
    pass


def read_layout(path, lefs):
    import odb
    if not os.path.isfile(path):
        raise Missing(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    for section in ("COMPONENTS", "PINS", "NETS"):
        if not re.search(rf"^\s*{section}\b", text, re.M):
            raise Missing(f"{path} has no {section} section")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not block.getInsts():
        raise Missing(f"{path} gave no design")
    declared = int(re.search(r"^\s*COMPONENTS\s+(\d+)", text, re.M).group(1))
    if declared != len(block.getInsts()):
        raise Missing(f"{path} declares {declared} components and {len(block.getInsts())} were read")
    return block


def is_gate(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return master.isSequential() and all(pin in names for pin in GATE_PINS)


def passes_clock(iterm):
    """The cell that this input pin belongs to carries the clock on to its outputs."""
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return False
    if is_gate(master):
        return iterm.getMTerm().getName() == GATE_PINS[0]
    return not master.isSequential()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def clock_network(block, ports):
    """Cells, nets and sinks reached from the clock ports through buffers, inverters and gates."""
    cells, nets = {}, {}
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise Missing(f"clock port {port} not found or not connected")
        queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        sinks = sorted([pin_name(i) for i in net.getITerms() if i.isInputSignal() or i.getIoType() == "INPUT"]
                       + [f"port {b.getName()}" for b in net.getBTerms() if b.getIoType() == "OUTPUT"])
        nets[net.getName()] = sinks
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT" or not passes_clock(iterm):
                continue
            inst = iterm.getInst()
            x, y = (value / block.getDbUnitsPerMicron() for value in inst.getLocation())
            cells[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
            for out in inst.getITerms():
                if out.getIoType() == "OUTPUT" and out.getNet() is not None:
                    queue.append(out.getNet())
    return cells, nets


def register_leaves(block):
    """The clock pin of every register that is not a clock gate, and the net on it."""
    leaves = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or is_gate(master):
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK":
                net = iterm.getNet()
                leaves[inst.getName()] = (pin_name(iterm), net.getName() if net else None)
    return leaves


def compare(base, eco, ports, new_flops_ok):
    differences = []
    base_cells, base_nets = clock_network(base, ports)
    eco_cells, eco_nets = clock_network(eco, ports)
    base_leaves = register_leaves(base)
    eco_leaves = register_leaves(eco)

    # Clock cells
    for name in sorted(base_cells.keys() - eco_cells.keys()):
        differences.append(f"clock cell {name} removed")
    for name in sorted(eco_cells.keys() - base_cells.keys()):
        differences.append(f"clock cell {name} added ({eco_cells[name][0]})")
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        (m0, x0, y0, o0), (m1, x1, y1, o1) = base_cells[name], eco_cells[name]
        if m0 != m1:
            differences.append(f"clock cell {name} resized from {m0} to {m1}")
        if (x0, y0, o0) != (x1, y1, o1):
            differences.append(f"clock cell {name} moved from ({x0:.3f}, {y0:.3f}) {o0} "
                               f"to ({x1:.3f}, {y1:.3f}) {o1}")

    # Register leaves
    new_sinks = set()
    for name in sorted(base_leaves.keys() - eco_leaves.keys()):
        differences.append(f"register {name} removed")
    for name in sorted(eco_leaves.keys() - base_leaves.keys()):
        pin, leaf = eco_leaves[name]
        if new_flops_ok and leaf in base_nets:
            new_sinks.add(pin)
            print(f"note: new register {name} on the existing leaf {leaf}")
        else:
            differences.append(f"register {name} added on {leaf}")
    for name in sorted(base_leaves.keys() & eco_leaves.keys()):
        if base_leaves[name][1] != eco_leaves[name][1]:
            differences.append(f"register {name} moved from leaf {base_leaves[name][1]} to {eco_leaves[name][1]}")

    # Clock nets and their sinks
    for name in sorted(base_nets.keys() - eco_nets.keys()):
        differences.append(f"clock net {name} removed")
    for name in sorted(eco_nets.keys() - base_nets.keys()):
        differences.append(f"clock net {name} added")
    for name in sorted(base_nets.keys() & eco_nets.keys()):
        lost = sorted(set(base_nets[name]) - set(eco_nets[name]))
        gained = sorted(set(eco_nets[name]) - set(base_nets[name]) - new_sinks)
        if lost:
            differences.append(f"clock net {name} lost {len(lost)} sinks: {' '.join(lost[:8])}")
        if gained:
            differences.append(f"clock net {name} gained {len(gained)} sinks: {' '.join(gained[:8])}")

    print(f"base: {len(base_cells)} clock cells, {len(base_nets)} clock nets, "
          f"{sum(len(s) for s in base_nets.values())} clock net sinks, {len(base_leaves)} registers")
    print(f"eco:  {len(eco_cells)} clock cells, {len(eco_nets)} clock nets, "
          f"{sum(len(s) for s in eco_nets.values())} clock net sinks, {len(eco_leaves)} registers")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the clock network of a layout with its base.")
    parser.add_argument("base", help="base layout (DEF)")
    parser.add_argument("eco", help="changed layout (DEF)")
    parser.add_argument("--design", default="design.json", help="design.json, for the clock ports")
    parser.add_argument("--platform", help="platform folder; default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--lef", nargs="*", help="LEF files in place of the kit's")
    parser.add_argument("--new-flops-ok", action="store_true",
                        help="accept new registers whose clock pin is on an existing leaf net")
    args = parser.parse_args()

    platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = args.lef or [os.path.join(platform, "lef", name) for name in KIT_LEFS]
    for lef in lefs:
        if not os.path.isfile(lef):
            raise Missing(f"LEF {lef} not found (give --platform or --lef)")
    if not os.path.isfile(args.design):
        raise Missing(f"{args.design} not found")
    with open(args.design) as handle:
        ports = [clock["port"] for clock in json.load(handle).get("clocks", [])]
    if not ports:
        raise Missing(f"{args.design} lists no clocks")

    try:
        import odb  # noqa: F401
    except ImportError:
        raise Missing("OpenROAD's Python is needed: run openroad -python -exit scripts/compare_clocks.py")
    base = read_layout(args.base, lefs)
    eco = read_layout(args.eco, lefs)
    differences = compare(base, eco, ports, args.new_flops_ok)
    for line in differences[:200]:
        print(f"DIFF {line}")
    if len(differences) > 200:
        print(f"DIFF ... and {len(differences) - 200} more")
    if differences:
        print(f"compare_clocks: FAIL ({len(differences)} differences)")
        return 1
    print("compare_clocks: PASS (clock cells, clock nets and their sinks, and register leaves unchanged)")
    return 0


try:
    status = main()
except Missing as problem:
    print(f"compare_clocks: FAIL (input: {problem})")
    status = 2
except Exception as crash:
    print(f"compare_clocks: ERROR {type(crash).__name__}: {crash}")
    status = 2
sys.exit(status)
