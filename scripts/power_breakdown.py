#!/usr/bin/env python3
"""Power of a sign-off run, grouped by kind of cell and by unit.

Reads the per-instance power table that sign-off writes (power/instances.tsv), the routed netlist that it
was computed on and the run's report.json, and prints reStructuredText tables:

- the run's own power figures (total, internal, switching, leakage, clock, sequential, combinational, macro);
- by kind: memory macros, memory clock gates, other clock gates, clock buffers and inverters (the cells that
  the clock nets pass from the clk and cfg_clk ports), registers, hold buffers, other data logic;
- by unit: the top-level instance that a cell's name starts with; a cell whose name carries no unit (the
  synthesized and repair cells) takes the unit of the nearest named cell on its nets, in breadth-first order
  over the netlist;
- leakage by threshold voltage (the cell name's suffix).

A memory's power is the run's macro figure for it: its Liberty power, plus the specification's fixed
figure, which the run adds to the macro group and not to any instance (the last line of the kind table).
The script fails on a table line it cannot read, an instance of the table missing from the netlist, or
a sum of the table that is more than 0.1 mW away from the run's internal, switching or leakage figure.
"""
import argparse
import collections
import json
import re
import sys

KINDS = ["memory macros", "memory clock gates", "register clock gates", "clock buffers and inverters",
         "registers", "hold buffers", "other data logic"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        nets = {p: (n or "").strip().lstrip("\\") for p, n in pin.findall(pins)}
        instances[name.replace("\\", "")] = (cell, nets)
    return instances


def clock_cells(instances, roots):
    """Buffers, inverters and clock gates on the nets driven from the clock ports."""
    loads = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin_name, net in nets.items():
            if pin_name in ("A", "CLK") and net:
                loads[net].append(name)
    found = set()
    queue = list(roots)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name in loads.get(net, []):
            cell, nets = instances[name]
            if re.match(r"(BUF|INV|CKINV|HB)", cell) and nets.get("A") == net:
                out = nets.get("Y")
            elif cell.startswith("ICG") and nets.get("CLK") == net:
                out = nets.get("GCLK")
            else:
                continue
            found.add(name)
            if out and out not in seen:
                seen.add(out)
                queue.append(out)
    return found


def units(instances):
    """Top-level unit of each instance, by name or by the nearest named cell on its nets."""
    unit = {}
    by_net = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for net in set(nets.values()):
            if net:
                by_net[net].append(name)
        head = re.match(r"(u_\w+)[./]", name)
        if head:
            unit[name] = head.group(1)
    frontier = list(unit)
    while frontier:
        following = []
        for name in frontier:
            for net in set(instances[name][1].values()):
                if not net or len(by_net[net]) > 64:      # clock, reset and test nets join everything
                    continue
                for other in by_net[net]:
                    if other not in unit:
                        unit[other] = unit[name]
                        following.append(other)
        frontier = following
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("netlist", help="the routed netlist that the run read")
    parser.add_argument("--title", default="", help="a line naming the run, printed above the tables")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{args.run}/report.json has no figure {key}")
    instances = read_netlist(args.netlist)
    clocks = clock_cells(instances, ["clk", "cfg_clk"])
    unit_of = units(instances)
    # Memory clock gates: the gates whose GCLK net reaches a memory clock pin
    memory_gates = set()
    memory_clock_nets = set()
    for name, (cell, nets) in instances.items():
        if cell.startswith("fake"):
            memory_clock_nets.update(net for pin_name, net in nets.items() if pin_name in ("clk", "wclk", "rclk"))
    for name, (cell, nets) in instances.items():
        if cell.startswith("ICG") and nets.get("GCLK") in memory_clock_nets:
            memory_gates.add(name)

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    sums = [0.0, 0.0, 0.0]
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"line {number} of instances.tsv: {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(v) * 1e3 for v in fields[2:])
            sums[0] += internal
            sums[1] += switching
            sums[2] += leakage
            if re.match(r"(FILLER|TAP|DECAP)", name) or re.match(r"(FILLER|TAPCELL|DECAP)", cell):
                continue
            if name not in instances:
                fail(f"{name} of instances.tsv is not in {args.netlist}")
            if cell.startswith("fake"):
                kind = "memory macros"
            elif name in memory_gates:
                kind = "memory clock gates"
            elif cell.startswith("ICG"):
                kind = "register clock gates"
            elif name in clocks:
                kind = "clock buffers and inverters"
            elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
                kind = "registers"
            elif re.match(r"hold\d+$", name):
                kind = "hold buffers"
            else:
                kind = "other data logic"
            entry = by_kind[kind]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            entry[3] += total
            unit = unit_of.get(name, "(top level)")
            by_unit[unit][0] += 1
            by_unit[unit][1] += total
            vt = re.search(r"_ASAP7_75t_(\w+)$", cell)
            vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(vt.group(1), vt.group(1)) if vt else "memories"
            by_vt[vt][0] += 1
            by_vt[vt][1] += leakage
    for value, key in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > 0.1:
            fail(f"the table sums to {value:.3f} mW of {key}, the run says {figures[key]:.3f}")
    fixed = figures["power_mw"] - sum(sums)

    if args.title:
        print(args.title)
        print()
    print("Run figures (mW): " + ", ".join(f"{key[:-3].replace('_', ' ')} {figures[key]:.1f}" for key in (
        "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw", "macro_power_mw")))
    print()
    print(".. list-table:: By kind (mW at TT on the workload)")
    print("   :header-rows: 1")
    print()
    print("   * - kind\n     - cells\n     - internal and switching\n     - leakage\n     - total")
    for kind in KINDS:
        count, dynamic, leakage, total = by_kind[kind]
        print(f"   * - {kind}\n     - {count}\n     - {dynamic:.2f}\n     - {leakage:.2f}\n     - {total:.2f}")
    print(f"   * - memories' fixed figures\n     - \n     - \n     - \n     - {fixed:.2f}")
    print(f"   * - total\n     - {sum(v[0] for v in by_kind.values())}\n     - \n     - \n"
          f"     - {figures['power_mw']:.2f}")
    print()
    print(".. list-table:: By unit (mW at TT, memories' fixed figures not included)")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - cells\n     - total")
    for unit, (count, total) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"   * - {unit}\n     - {count}\n     - {total:.2f}")
    print()
    print(".. list-table:: Leakage by threshold voltage (mW at TT)")
    print("   :header-rows: 1")
    print()
    print("   * - cells\n     - count\n     - leakage")
    for vt, (count, leakage) in sorted(by_vt.items()):
        print(f"   * - {vt}\n     - {count}\n     - {leakage:.2f}")


if __name__ == "__main__":
    main()
