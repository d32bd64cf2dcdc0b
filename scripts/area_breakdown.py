"""Area of a layout of ats by kind and by region, in um2.

Run with OpenROAD's Python, on the DEF, since the router's databases are of a later schema:
    openroad -python -exit -no_splash scripts/area_breakdown.py build/ats_lp/6_final.def

Kinds: macros; the die margin, the keep-outs (core less macros and rows) and the rows under soft
blockages (channel mouths); and the standard cells as registers, clock cells (gates, and buffers and
inverters that drive a clock net), hold buffers (named hold*), spare cells (named spare_*), taps, fill
(FILLER and DECAP) and data logic (the rest). Regions as the floorplan check draws them: the band between
the bank rows with the bay beside the table column, the west strip, and the channels (soft blockages).
The placeable area is the rows outside the soft blockages.
"""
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
KINDS = ("registers", "clock cells", "hold buffers", "spare cells", "data logic", "taps", "fill")
REGIONS = ("band", "west strip", "channels")


def fail(message):
    print(f"area_breakdown: FAIL {message}")
    sys.exit(2)


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith("ICG"):
        return "clock cells"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master):
        return "registers"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return "clock cells"
    return "data logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF of a placed or routed layout")
    parser.add_argument("--platform", help="ASAP7 platform folder, default $FLOW_HOME/platforms/asap7")
    args = parser.parse_args(sys.argv[1:])
    from openroad import Design, Tech
    if not os.path.isfile(args.layout):
        fail(f"layout {args.layout} not found")
    platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    tech = Tech()
    for name in KIT_LEFS:
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.layout)
    block = design.getBlock()
    if block is None or not block.getInsts():
        fail(f"{args.layout} gave no design")
    dbu = block.getDbUnitsPerMicron()
    um2 = float(dbu * dbu)

    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if len(macros) != 39:
        fail(f"{len(macros)} macros, not 39")
    banks = [m for m in macros if m.getMaster().getName() == "fakeram_256x128"]
    tables = [m for m in macros if m.getMaster().getName() == "fakeram_256x64"]
    strip_edge = min(t.getBBox().xMin() for t in tables)
    bank_edge = min(b.getBBox().xMin() for b in banks)
    middle = (core[1] + core[3]) / 2
    band = (strip_edge, max(b.getBBox().yMax() for b in banks if b.getBBox().yMin() <= middle), core[2],
            min(b.getBBox().yMin() for b in banks if b.getBBox().yMin() > middle))
    soft = [box_of(b.getBBox()) for b in block.getBlockages() if b.isSoft()]

    def region(point, blocked=True):
        if blocked and any(inside(point, blockage) for blockage in soft):
            return "channels"
        if point[0] < strip_edge:
            return "west strip"
        if band[1] <= point[1] < band[3] or point[0] < bank_edge:
            return "band"
        return "elsewhere"

    rows = dict.fromkeys(REGIONS + ("elsewhere",), 0.0)
    blocked_rows = 0.0
    for row in block.getRows():
        whole = box_of(row.getBBox())
        pieces = [whole]
        if whole[0] < strip_edge < whole[2]:
            pieces = [(whole[0], whole[1], strip_edge, whole[3]), (strip_edge, whole[1], whole[2], whole[3])]
        for box in pieces:
            blocked = sum(overlap_area(box, blockage) for blockage in soft)
            center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            rows[region(center, blocked=False)] += (box[2] - box[0]) * (box[3] - box[1]) - blocked
            rows["channels"] += blocked
            blocked_rows += blocked
    macro_area = sum(m.getBBox().getDX() * m.getBBox().getDY() for m in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_area = sum(rows.values())

    cells = {kind: dict.fromkeys(REGIONS + ("elsewhere",), 0.0) for kind in KINDS}
    counts = dict.fromkeys(KINDS, 0)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = box_of(inst.getBBox())
        center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        kind = kind_of(inst)
        cells[kind][region(center)] += (box[2] - box[0]) * (box[3] - box[1])
        counts[kind] += 1

    print(f"layout {args.layout}")
    print(f"die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um = "
          f"{(die[2] - die[0]) * (die[3] - die[1]) / um2:.0f}; core {(core[2] - core[0]) / dbu:.3f} x "
          f"{(core[3] - core[1]) / dbu:.3f} um = {core_area / um2:.0f}")
    print(f"{'kind':28s} {'um2':>9s}")
    print(f"{'die margin':28s} {((die[2] - die[0]) * (die[3] - die[1]) - core_area) / um2:9.0f}")
    print(f"{'macros':28s} {macro_area / um2:9.0f}")
    print(f"{'keep-outs without rows':28s} {(core_area - macro_area - row_area) / um2:9.0f}")
    print(f"{'rows under soft blockages':28s} {blocked_rows / um2:9.0f}")
    print(f"{'placeable rows':28s} {(row_area - blocked_rows) / um2:9.0f}")
    header = " ".join(f"{r:>11s}" for r in REGIONS)
    print(f"{'cells by kind':28s} {'count':>7s} {'um2':>9s} {header}")
    totals = dict.fromkeys(REGIONS, 0.0)
    for kind in KINDS:
        area = sum(cells[kind].values())
        for r in REGIONS:
            if kind != "fill":
                totals[r] += cells[kind][r]
        print(f"{kind:28s} {counts[kind]:7d} {area / um2:9.1f} " +
              " ".join(f"{cells[kind][r] / um2:11.1f}" for r in REGIONS))
    counted = sum(sum(cells[k].values()) for k in KINDS if k != "fill")
    print(f"{'cells without fill':28s} {sum(counts[k] for k in KINDS if k != 'fill'):7d} {counted / um2:9.1f} " +
          " ".join(f"{totals[r] / um2:11.1f}" for r in REGIONS))
    print(f"{'rows by region':28s} {'':7s} {row_area / um2:9.1f} " +
          " ".join(f"{rows[r] / um2:11.1f}" for r in REGIONS))
    print(f"{'utilization by region':28s} {'':7s} {100 * counted / (row_area - blocked_rows):8.1f}% " +
          " ".join(f"{100 * totals[r] / rows[r]:10.1f}%" if rows[r] else f"{'-':>11s}" for r in REGIONS))
    others = sum(cells[k]["elsewhere"] for k in KINDS) + rows["elsewhere"]
    if others:
        print(f"note: {others / um2:.1f} um2 of rows or cells outside the band, the west strip and the channels")
    return 0


sys.exit(main())
