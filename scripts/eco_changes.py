import argparse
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


class Missing(Exception):
    pass


def read_layout(path, lefs):
    import odb
    if not os.path.isfile(path):
        raise Missing(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)", text, re.M)
    if not match:
        raise Missing(f"{path} has no COMPONENTS section")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or len(block.getInsts()) != int(match.group(1)):
        raise Missing(f"{path} declares {match.group(1)} components and "
                      f"{len(block.getInsts()) if block else 0} were read")
    return block


# Fill and decap cells (LEF class CORE SPACER) are placed afresh around any
# new cell, so they are counted apart.
def instances(block):
    cells, fill = {}, {}
    for inst in block.getInsts():
        place = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        (fill if inst.getMaster().getType() == "CORE_SPACER" else cells)[inst.getName()] = place
    return cells, fill


def main():
    parser = argparse.ArgumentParser(description="Count the instances that a layout adds, removes, resizes "
                                                 "and moves against its base.")
    parser.add_argument("base", help="base layout (DEF)")
    parser.add_argument("eco", help="changed layout (DEF)")
    parser.add_argument("--limit-pct", type=float, default=4.0,
                        help="most instances added and moved, in percent of the base's instances")
    parser.add_argument("--list", type=int, default=20, help="names listed of each kind")
    parser.add_argument("--platform", help="platform folder; default $FLOW_HOME/platforms/asap7")
    args = parser.parse_args()

    platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in KIT_LEFS]
    for lef in lefs:
        if not os.path.isfile(lef):
            raise Missing(f"LEF {lef} not found (give --platform)")
    try:
        import odb  # noqa: F401
    except ImportError:
        raise Missing("OpenROAD's Python is needed: run openroad -python -exit scripts/eco_changes.py")

    base_cells, base_fill = instances(read_layout(args.base, lefs))
    eco_cells, eco_fill = instances(read_layout(args.eco, lefs))
    added = sorted(eco_cells.keys() - base_cells.keys())
    removed = sorted(base_cells.keys() - eco_cells.keys())
    kept = base_cells.keys() & eco_cells.keys()
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][1:] != eco_cells[name][1:])
    fill_changed = len(base_fill.keys() ^ eco_fill.keys()) + sum(
        base_fill[name] != eco_fill[name] for name in base_fill.keys() & eco_fill.keys())

    share = 100.0 * (len(added) + len(moved)) / len(base_cells)
    print(f"base instances  {len(base_cells):8d}   (fill and decap apart: {len(base_fill)})")
    print(f"added           {len(added):8d}")
    print(f"removed         {len(removed):8d}")
    print(f"resized         {len(resized):8d}   (in place)")
    print(f"moved           {len(moved):8d}")
    print(f"added and moved {len(added) + len(moved):8d}   {share:.2f}% of the base instances "
          f"(limit {args.limit_pct:g}%)")
    print(f"fill and decap  {fill_changed:8d}   added, removed or moved, not counted")
    for kind, names, cells in (("added", added, eco_cells), ("removed", removed, base_cells),
                               ("resized", resized, eco_cells), ("moved", moved, eco_cells)):
        for name in names[:args.list]:
            print(f"  {kind:8s} {name} ({cells[name][0]})")
        if len(names) > args.list:
            print(f"  {kind:8s} ... and {len(names) - args.list} more")
    if share > args.limit_pct:
        print(f"eco_changes: FAIL ({share:.2f}% added and moved, over {args.limit_pct:g}%)")
        return 1
    print(f"eco_changes: PASS ({share:.2f}% added and moved)")
    return 0


try:
    status = main()
except Missing as problem:
    print(f"eco_changes: FAIL (input: {problem})")
    status = 2
except Exception as crash:
    print(f"eco_changes: ERROR {type(crash).__name__}: {crash}")
    status = 2
sys.exit(status)
