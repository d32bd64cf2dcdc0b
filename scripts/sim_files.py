#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\b")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
PORTLESS = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([A-Za-z0-9_,\s]+);")
MODEL_FILES = "asap7sc7p5t_*.v"
PHYSICAL_FILE = "empty.v"


def fail(message):
    print(f"sim_files: {message}", file=sys.stderr)
    sys.exit(1)


def read_models(folder):
    files = sorted(folder.glob(MODEL_FILES))
    physical = folder / PHYSICAL_FILE
    if not files or not physical.is_file():
        fail(f"no cell models in {folder}")
    ports = {}
    for path in files + [physical]:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                order = [port.strip() for port in match.group(2).split(",") if port.strip()]
                ports[name] = {"order": order, "direction": {}}
                continue
            if name is None:
                continue
            match = DECLARATION.match(line)
            if match:
                for port in match.group(2).split(","):
                    ports[name]["direction"][port.strip()] = match.group(1)
            elif line.strip().startswith("endmodule"):
                name = None
        # Physical cells have no ports and no list in parentheses.
        for match in PORTLESS.finditer(path.read_text(errors="replace")):
            ports[match.group(1)] = {"order": [], "direction": {}}
    for name, cell in ports.items():
        missing = [port for port in cell["order"] if port not in cell["direction"]]
        if missing:
            fail(f"cell model {name} declares no direction for {', '.join(missing)}")
    return files + [physical], ports


def wrapper(name, flavor, cell):
    lines = [f"module {name}_ASAP7_75t_{flavor} ({', '.join(cell['order'])});"]
    for port in cell["order"]:
        lines.append(f"  {cell['direction'][port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in cell["order"])
    lines.append(f"  {name}_ASAP7_75t_R model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="file list for a simulation with the kit's cell models")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, type=Path, help="folder for files.f and cells.v")
    parser.add_argument("--define", action="append", default=[], help="a macro that the design's RTL reads")
    parser.add_argument("sources", nargs="+", type=Path, help="design, macro models and bench, in order")
    args = parser.parse_args()

    model_files, ports = read_models(args.cells)

    used = set()
    for source in args.sources:
        if not source.is_file():
            fail(f"missing source {source}")
        for match in CELL.finditer(source.read_text(errors="replace")):
            used.add((match.group(1), match.group(2)))
    unknown = sorted(f"{name}_ASAP7_75t_{flavor}" for name, flavor in used if name not in ports)
    if unknown:
        fail(f"no cell model for {', '.join(unknown[:10])}" + (" and more" if len(unknown) > 10 else ""))

    # WRAPPERS
    # The kit models only the RVT flavor of each cell, so LVT and SLVT cells get a wrapper around it.
    args.out.mkdir(parents=True, exist_ok=True)
    wrappers = [wrapper(name, flavor, ports[name]) for name, flavor in sorted(used) if flavor != "R"]
    cells = args.out / "cells.v"
    cells.write_text("`timescale 1ns/1ps\n" + "\n\n".join(wrappers) + "\n")

    # FILE LIST
    lines = [f"+define+{name}" for name in args.define]
    lines += [f"-v {path.resolve()}" for path in model_files]
    lines.append(f"-v {cells.resolve()}")
    lines += [str(path.resolve()) for path in args.sources]
    (args.out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"sim_files: {len(args.sources)} sources, {len(used)} cell masters, {len(wrappers)} wrappers")


if __name__ == "__main__":
    main()
