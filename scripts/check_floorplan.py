import argparse
import os
import re
import sys
import tomllib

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

# Port prefix or name, and the edge it belongs on in each revision. The ECO
# moves icpl_ from the south end of the west edge to the west end of the
# south edge.
PIN_EDGES = {
    "base": [
        (r"^(treq|tcpl|ireq|icpl)_", "west"),
        (r"^(fill_|axi_)|^(clk|cfg_clk|rst_n|cfg_rst_n)$", "north"),
        (r"^scan_|^test_mode$", "east"),
    ],
    # The compact revision keeps the base's pin edges and order on its own outline.
    "compact": [
        (r"^(treq|tcpl|ireq|icpl)_", "west"),
        (r"^(fill_|axi_)|^(clk|cfg_clk|rst_n|cfg_rst_n)$", "north"),
        (r"^scan_|^test_mode$", "east"),
    ],
    "eco": [
        (r"^(treq|tcpl|ireq)_", "west"),
        (r"^icpl_", "south"),
        (r"^(fill_|axi_)|^(clk|cfg_clk|rst_n|cfg_rst_n)$", "north"),
        (r"^scan_|^test_mode$", "east"),
    ],
}

# icpl_ pins from the south-west corner outwards, in both revisions.
ICPL_ORDER = [f"icpl_data[{bit}]" for bit in range(63, -1, -1)] + ["icpl_valid", "icpl_ready"]
ECO_PITCH_UM = 0.48

failures = []


class Missing(Exception):
    pass


def report(ok, item, message):
    print(f"{'pass' if ok else 'FAIL'} {item}: {message}")
    if not ok:
        failures.append(item)


def note(item, message):
    print(f"note {item}: {message}")


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def overlap_area(a, b):
    dx, dy = overlap(a, b)
    return dx * dy if dx > 0 and dy > 0 else 0


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# INPUTS

def read_limits(path):
    if not os.path.isfile(path):
        raise Missing(f"limits file {path} not found")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})
    if "top_layer" not in routing:
        raise Missing(f"{path} has no [routing] top_layer")
    return routing["top_layer"], routing.get("top_supply_layer", routing["top_layer"])


def read_settings(paths):
    # The flow's highest signal layer: MAX_ROUTING_LAYER, set_routing_layers -signal
    # or a Tcl variable of signal layers.
    found = []
    for path in paths:
        if not os.path.isfile(path):
            raise Missing(f"settings file {path} not found")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0]
                match = re.search(r"\bMAX_ROUTING_LAYER\s*[:?+]?=\s*(\w+)", line) \
                    or re.search(r"set_routing_layers\b.*-signal\s+\{?\s*\w+\s*-\s*(\w+)", line) \
                    or re.search(r"^\s*set\s+\w*signal\w*layers?\s+\{?\s*\w+\s*-\s*(\w+)", line)
                if match:
                    found.append((f"{path}:{number}", match.group(1)))
    if not found:
        raise Missing("no signal layer setting (MAX_ROUTING_LAYER, set_routing_layers -signal, "
                      "set ..signal_layers) in " + ", ".join(paths))
    return found


def read_values(paths):
    # Plain Tcl settings: set NAME VALUE or set NAME {LIST}, the later file's value winning.
    values = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_layout(args):
    try:
        from openroad import Design, Tech
    except ImportError:
        raise Missing("OpenROAD's Python is needed: run openroad -python -exit scripts/check_floorplan.py")
    platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = args.lef or [os.path.join(platform, "lef", name) for name in KIT_LEFS]
    for lef in lefs:
        if not os.path.isfile(lef):
            raise Missing(f"LEF {lef} not found (give --platform or --lef)")
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    if args.layout.endswith(".odb"):
        design.readDb(args.layout)
    else:
        with open(args.layout) as handle:
            text = handle.read()
        for section in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS"):
            if not re.search(rf"^\s*{section}\b", text, re.M):
                raise Missing(f"{args.layout} has no {section} section")
        design.readDef(args.layout)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise Missing(f"{args.layout} gave no design")
    if not args.layout.endswith(".odb"):
        counts = {key: int(value) for key, value in re.findall(r"^\s*(COMPONENTS|PINS)\s+(\d+)", text, re.M)}
        read = {"COMPONENTS": len(block.getInsts()), "PINS": len(block.getBTerms())}
        for key, value in counts.items():
            if read[key] != value:
                raise Missing(f"{args.layout} declares {value} {key} and {read[key]} were read (a LEF missing?)")
    return tech, block


# MACROS

def find_macros(block):
    banks, tables, regfiles = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram_256x128":
            banks.append(inst)
        elif master == "fakeram_256x64":
            tables.append(inst)
        elif master.startswith("fakeregfile_"):
            regfiles.append(inst)
    return banks, tables, regfiles


def check_macros(tech, block, banks, tables, regfiles, core):
    macros = banks + tables + regfiles
    report(len(banks) == 32 and len(tables) == 3 and len(regfiles) == 4, "macros:count",
           f"{len(banks)} banks, {len(tables)} tables, {len(regfiles)} register files (32, 3, 4)")
    grid = tech.getDB().getTech().getManufacturingGrid()
    m4 = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
    if m4 is None:
        raise Missing("no M4 tracks in the layout")
    origin, _, pitch = m4.getGridPatternY(0)
    bad = []
    for inst in macros:
        box = box_of(inst.getBBox())
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            bad.append(f"{name} leaves the core")
        if box[0] % grid or box[1] % grid:
            bad.append(f"{name} is off the {grid} dbu grid")
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            pin = iterm.getBBox()
            if (pin.yMin() + pin.yMax()) // 2 % pitch != origin % pitch:
                bad.append(f"{name}/{iterm.getMTerm().getName()} off the M4 tracks")
                break
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlap_area(box_of(first.getBBox()), box_of(second.getBBox())):
                bad.append(f"{first.getName()} overlaps {second.getName()}")
    report(not bad, "macros:legal", "; ".join(bad[:8]) if bad else
           "fixed, inside the core, on the manufacturing grid, pins on M4 tracks, no overlap")


def bank_rows(banks, core):
    middle = (core[1] + core[3]) / 2
    north = sorted((b for b in banks if b.getBBox().yMin() > middle), key=lambda b: b.getBBox().xMin())
    south = sorted((b for b in banks if b.getBBox().yMin() <= middle), key=lambda b: b.getBBox().xMin())
    return north, south


def check_pairs(banks, tables, regfiles, core, track):
    # A macro is flush with a core edge when it stands less than one M4 track from it: its pins go on the
    # tracks, so with an edge off the track grid the macro moves inward by up to one pitch.
    def flush(a, b):
        return abs(a - b) < track

    north, south = bank_rows(banks, core)
    bad = []
    channels = []
    for label, row in (("north", north), ("south", south)):
        if len(row) != 16:
            bad.append(f"{label} row has {len(row)} banks, not 16")
            continue
        for k in range(0, 16, 2):
            west, east = row[k], row[k + 1]
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                bad.append(f"{label} pair {k // 2} is {west.getOrient()} {east.getOrient()}, not FN N")
            gap = east.getBBox().xMin() - west.getBBox().xMax()
            channels.append((west.getBBox().xMax(), west.getBBox().yMin(),
                             east.getBBox().xMin(), west.getBBox().yMax()))
            if gap <= 0:
                bad.append(f"{label} pair {k // 2} has no channel")
            if k + 2 < 16 and row[k + 2].getBBox().xMin() != east.getBBox().xMax():
                bad.append(f"{label} pairs {k // 2} and {k // 2 + 1} do not abut")
        if label == "north" and any(not flush(b.getBBox().yMax(), core[3]) for b in row):
            bad.append("north row not flush with the core's top")
        if label == "south" and any(not flush(b.getBBox().yMin(), core[1]) for b in row):
            bad.append("south row not flush with the core's bottom")
        if row[-1].getBBox().xMax() != core[2]:
            bad.append(f"{label} row not flush with the core's east edge")
    widths = {c[2] - c[0] for c in channels}
    if len(widths) > 1:
        bad.append(f"channels differ: {sorted(widths)} dbu")

    # Ways: two pairs of each row, four banks in each row.
    for label, row in (("north", north), ("south", south)):
        for index, bank in enumerate(row):
            match = re.search(r"g_way\\?\[(\d+)\\?\]", bank.getName())
            if not match:
                bad.append(f"no way in {bank.getName()}")
            elif int(match.group(1)) != index // 4:
                bad.append(f"{bank.getName()} sits in the slice of way {index // 4}")

    # Tables: one column at the west end of the bank rows, facing the west strip,
    # the schedule halves stacked in the north row and the context table in the
    # south row, each flush with the core's edge.
    schedule = sorted((t for t in tables if "u_sched" in t.getName()), key=lambda t: -t.getBBox().yMax())
    context = [t for t in tables if "u_context" in t.getName()]
    strip_edge = min(t.getBBox().xMin() for t in tables)
    if len(schedule) != 2 or len(context) != 1:
        bad.append("tables are not one context table and two schedule halves")
    else:
        if any(t.getOrient() != "R0" or t.getBBox().xMin() != strip_edge for t in tables):
            bad.append("tables do not stand in one column facing the west strip")
        # Stacked macros stand a small gap apart (at most 1.08 um), so that their common edge keeps M4 spacing.
        gap_max = 1.08 * schedule[0].getBlock().getDbUnitsPerMicron()
        gap = schedule[0].getBBox().yMin() - schedule[1].getBBox().yMax()
        if not flush(schedule[0].getBBox().yMax(), core[3]) or not 0 <= gap <= gap_max:
            bad.append("schedule halves are not stacked from the core's top")
        if not flush(context[0].getBBox().yMin(), core[1]):
            bad.append("context table not flush with the core's bottom")
        for label, row, group in (("north", north, schedule), ("south", south, context)):
            if row and any(t.getBBox().xMax() > row[0].getBBox().xMin() or t.getBBox().yMin() < row[0].getBBox().yMin() - gap_max
                           or t.getBBox().yMax() > row[0].getBBox().yMax() + gap_max for t in group):
                bad.append(f"{' and '.join(t.getName() for t in group)} not at the west end of the {label} bank row")
    for inst in regfiles:
        if inst.getOrient() != "R0" or inst.getBBox().xMax() > strip_edge:
            bad.append(f"{inst.getName()} not in the west strip facing west")
            continue
        # The channel between a register file's back and the tables' pins.
        for table in tables:
            low = max(inst.getBBox().yMin(), table.getBBox().yMin())
            high = min(inst.getBBox().yMax(), table.getBBox().yMax())
            if high > low:
                channels.append((inst.getBBox().xMax(), low, strip_edge, high))
                if strip_edge - inst.getBBox().xMax() not in widths:
                    bad.append(f"{inst.getName()} stands {(strip_edge - inst.getBBox().xMax()) / 1000:.3f} um "
                               "from the tables' pins, not a channel's width")
    report(not bad, "macros:orientation", "; ".join(bad[:8]) if bad else
           f"16 facing pairs (FN N), back to back, flush with the core, ways in slices; "
           f"channel {min(widths) / 1000:.3f} um; tables in one column at the rows' west end, "
           f"register files a channel away from them")
    return channels, strip_edge, north, south


# KEEP-OUTS AND ROWS

def check_keepouts(block, macros, channels, std_cells):
    bad = []
    zones = []
    for inst in macros:
        box = box_of(inst.getBBox())
        halo = inst.getHalo()
        if halo is None:
            bad.append(f"{inst.getName()} has no halo")
            zones.append(box)
            continue
        zones.append((box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()))
    zones += channels
    for inst in std_cells:
        box = box_of(inst.getBBox())
        if any(overlap_area(box, zone) for zone in zones):
            bad.append(f"{inst.getName()} in a macro keep-out or channel")
            if len(bad) > 8:
                break
    soft = [box_of(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for channel in channels:
        if not any(overlap_area(channel, blockage) >= (channel[2] - channel[0]) * (channel[3] - channel[1])
                   for blockage in soft):
            bad.append(f"channel at x {channel[0] / 1000:.3f} um has no soft blockage")
    slivers = [r.getName() for r in block.getRows() if r.getBBox().dx() < 14 * block.getDbUnitsPerMicron()]
    if slivers:
        bad.append(f"{len(slivers)} row pieces under 14 um, first {slivers[0]}")
    report(not bad, "keepouts", "; ".join(bad[:8]) if bad else
           f"no cell in {len(macros)} halos or {len(channels)} channels, every channel soft-blocked, "
           f"no row piece under 14 um")
    return soft


# UTILIZATION

def is_counted(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        return False
    return not re.match(r"(FILLER|DECAP)", master.getName())


# The utilization target is a placement figure. Clock tree and hold buffers come later and are sized by the tree
# and the hold margins, so on a routed layout they are counted apart.
def is_after_placement(inst):
    return re.match(r"(hold|clkbuf|clkload)", inst.getName()) is not None


def check_utilization(block, std_cells, soft, strip_edge, bank_edge, band, limits):
    dbu = block.getDbUnitsPerMicron()
    later = [i for i in std_cells if is_after_placement(i)]
    if later:
        later_area = sum((b.xMax() - b.xMin()) * (b.yMax() - b.yMin()) for b in (i.getBBox() for i in later))
        total_area = sum((b.xMax() - b.xMin()) * (b.yMax() - b.yMin()) for b in (i.getBBox() for i in std_cells))
        note("utilization", f"{len(later)} clock tree and hold buffers ({later_area / dbu / dbu:.0f} um2) left out "
             f"of the figures below; all cells together hold {total_area / dbu / dbu:.0f} um2")
        std_cells = [i for i in std_cells if not is_after_placement(i)]
    unplaced = [i.getName() for i in std_cells if i.getPlacementStatus() in ("NONE", "UNPLACED")]
    if unplaced:
        report(False, "utilization", f"{len(unplaced)} cells unplaced, first {unplaced[0]}: "
               "regions need a placed layout")
        return

    # The bay above the context table, beside the table column, opens onto the band.
    def region(point, blocked=True):
        if blocked and any(inside(point, blockage) for blockage in soft):
            return "channels"
        if point[0] < strip_edge:
            return "west strip"
        if band[1] <= point[1] < band[3] or point[0] < bank_edge:
            return "band"
        return "elsewhere"

    # Rows in the band's height run on into the west strip: each is split at its edge.
    placeable = dict.fromkeys(("band", "west strip", "channels", "elsewhere"), 0.0)
    cells = dict.fromkeys(placeable, 0.0)
    for row in block.getRows():
        whole = box_of(row.getBBox())
        pieces = [whole]
        if whole[0] < strip_edge < whole[2]:
            pieces = [(whole[0], whole[1], strip_edge, whole[3]), (strip_edge, whole[1], whole[2], whole[3])]
        for box in pieces:
            blocked = sum(overlap_area(box, blockage) for blockage in soft)
            center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            placeable[region(center, blocked=False)] += (box[2] - box[0]) * (box[3] - box[1]) - blocked
            placeable["channels"] += blocked
    for inst in std_cells:
        box = box_of(inst.getBBox())
        center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        cells[region(center)] += (box[2] - box[0]) * (box[3] - box[1])

    target, tolerance, region_max = limits
    free = sum(placeable.values()) - placeable["channels"]
    total = sum(cells.values())
    overall = total / free if free else 1.0
    report(overall <= target + tolerance, "utilization:overall",
           f"{total / dbu / dbu:.0f} um2 of cells over {free / dbu / dbu:.0f} um2 placeable outside "
           f"the channel blockages = {100 * overall:.1f}% (target {100 * target:.0f}%, "
           f"at most {100 * (target + tolerance):.0f}%)")
    for name in ("band", "west strip", "channels"):
        share = cells[name] / placeable[name] if placeable[name] else 0.0
        report(share <= region_max, f"utilization:{name}",
               f"{cells[name] / dbu / dbu:.0f} of {placeable[name] / dbu / dbu:.0f} um2 = {100 * share:.1f}% "
               f"(at most {100 * region_max:.0f}%)")
    report(cells["elsewhere"] == 0 and placeable["elsewhere"] == 0, "utilization:elsewhere",
           f"{placeable['elsewhere'] / dbu / dbu:.0f} um2 of rows and {cells['elsewhere'] / dbu / dbu:.0f} um2 "
           "of cells outside the band, the west strip and the channels")


# PINS

def check_pins(tech, block, die, top_layer, revision, strip_edge):
    top_level = tech.getDB().getTech().findLayer(top_layer).getRoutingLevel()
    dbu = block.getDbUnitsPerMicron()
    bad = []
    sides = {"west": [], "north": [], "east": [], "south": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = [edge for pattern, edge in PIN_EDGES[revision] if re.search(pattern, name)]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not edges:
            bad.append(f"{name} has no edge in the plan")
            continue
        if not boxes:
            bad.append(f"{name} is not placed")
            continue
        box = box_of(boxes[0])
        touching = [edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                           ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]
        if edges[0] not in touching:
            bad.append(f"{name} is on {touching or 'no edge'}, not {edges[0]}")
        level = boxes[0].getTechLayer().getRoutingLevel()
        if level > top_level or level == 0:
            bad.append(f"{name} on {boxes[0].getTechLayer().getName()}")
        for edge in touching:
            sides[edge].append((name, box, boxes[0].getTechLayer().getName()))

    # icpl_ from the south-west corner outwards: north along the west edge in
    # the base, east along the south edge after the ECO.
    edge = "south" if revision == "eco" else "west"
    axis = 1 if edge == "west" else 0
    icpl = sorted(((box[axis] + box[axis + 2]) / 2, name, layer) for name, box, layer in sides[edge]
                  if name.startswith("icpl_"))
    order = [name for _, name, _ in icpl]
    if order != ICPL_ORDER:
        first = next((k for k, (a, b) in enumerate(zip(order, ICPL_ORDER)) if a != b), min(len(order), len(ICPL_ORDER)))
        bad.append(f"icpl_ pins out of order on the {edge} edge from the corner: position {first + 1} holds "
                   f"{order[first] if first < len(order) else 'nothing'}, not "
                   f"{ICPL_ORDER[first] if first < len(ICPL_ORDER) else 'nothing'}")
    others = [box for name, box, _ in sides[edge] if not name.startswith("icpl_")]
    if icpl and others and icpl[-1][0] > min((box[axis] + box[axis + 2]) / 2 for box in others):
        bad.append(f"icpl_ pins are not at the {'south' if edge == 'west' else 'west'} end of the {edge} edge")
    if revision != "eco":
        if sides["south"]:
            bad.append(f"{len(sides['south'])} pins on the south edge, which is empty in the base")
        where = "icpl_ at the south end of the west edge"
    else:
        pitch = round(ECO_PITCH_UM * dbu)
        gaps = {round(b[0] - a[0]) for a, b in zip(icpl, icpl[1:])}
        if gaps and gaps != {pitch}:
            bad.append(f"icpl_ pins on the south edge stand {sorted(g / dbu for g in gaps)} um apart, "
                       f"not {ECO_PITCH_UM}")
        if any(layer != "M5" for _, _, layer in icpl):
            bad.append("icpl_ pins on the south edge are not on M5")
        if strip_edge is None:
            bad.append("no west strip to hold the icpl_ pins (the bank rows are incomplete)")
        elif icpl and icpl[-1][0] >= strip_edge:
            bad.append(f"icpl_ pins reach {icpl[-1][0] / dbu:.2f} um, past the west strip ({strip_edge / dbu:.2f} um)")
        where = f"icpl_ at the west end of the south edge, {ECO_PITCH_UM} um apart"
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in sides.items())
    report(not bad, "pins", "; ".join(bad[:8]) if bad else
           f"every port on its edge ({counts}), {where}, from icpl_data[63] to icpl_ready "
           f"outwards from the south-west corner, none above {top_layer}")


# ROUTING LAYERS

def check_routing(tech, block, top_layer, top_supply, settings):
    tech_db = tech.getDB().getTech()
    top_level = tech_db.findLayer(top_layer).getRoutingLevel()
    supply_level = tech_db.findLayer(top_supply).getRoutingLevel()
    import odb
    bad = []
    wired = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = supply_level if supply else top_level
        levels = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None:
                    levels.add((layer.getRoutingLevel(), layer.getName()))
        wire = net.getWire()
        if wire is not None and not supply:
            wired += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            op = decoder.next()
            while op != odb.dbWireDecoder.END_DECODE:
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer()
                    levels.add((layer.getRoutingLevel(), layer.getName()))
                elif op == odb.dbWireDecoder.TECH_VIA:
                    layer = decoder.getTechVia().getTopLayer()
                    levels.add((layer.getRoutingLevel(), layer.getName()))
                op = decoder.next()
        above = sorted(name for level, name in levels if level > limit)
        if above:
            bad.append(f"{net.getName()} on {', '.join(above)}")
    for where, layer in settings:
        found = tech_db.findLayer(layer)
        if found is None or found.getRoutingLevel() > top_level:
            bad.append(f"{where} sets the top signal layer to {layer}")
    text = f"no signal above {top_layer}, no supply above {top_supply}"
    if settings:
        text += f", flow sets {', '.join(layer for _, layer in settings)}"
    report(not bad, "routing:layers", "; ".join(bad[:8]) if bad else text)
    if not wired:
        note("routing:layers", "the layout has no signal wiring yet: pins and supply wires were judged")
    if not settings:
        note("routing:settings", "no flow settings given (--settings): not judged")


# SCAN CHAINS

def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


def inputs_of(inst):
    return [i for i in inst.getITerms() if i.isInputSignal() and i.getSigType() in ("SIGNAL", "CLOCK")]


def clock_domain(iterm):
    # Back through buffers, inverters and clock gates to a clock port.
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None
        source = driver_of(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        inst = source[1].getInst()
        inputs = inputs_of(inst)
        clock_pins = [i for i in inputs if i.getMTerm().getName() in ("CLK", "A")]
        if len(inputs) == 1:
            iterm = inputs[0]
        elif clock_pins:
            iterm = clock_pins[0]
        else:
            return None
    return None


def next_on_chain(net):
    # The nearest SI pin or output port, through buffers and inverters only. Repair can put 13 of them between a
    # bank's last flop and its scan_out pin, so the search goes well past that.
    front = [net]
    seen = set()
    for _ in range(32):
        following = []
        for current in front:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            outs = [b.getName() for b in current.getBTerms() if b.getName().startswith("scan_out")]
            if outs:
                return None, outs[0]
            sinks = [i for i in current.getITerms() if i.isInputSignal()]
            scan = [i for i in sinks if i.getMTerm().getName() == "SI"]
            if scan:
                return scan[0].getInst(), None
            for sink in sinks:
                if len(inputs_of(sink.getInst())) == 1:
                    following += [i.getNet() for i in sink.getInst().getITerms() if i.isOutputSignal()]
        front = following
    return None, None


def trace_chain(port):
    # Forward from a scan input, from SI to SI.
    net = port.getNet()
    chain = []
    while True:
        flop, end = next_on_chain(net)
        if flop is None or flop in chain:
            return chain, end
        chain.append(flop)
        outputs = [i for i in flop.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if not outputs:
            return chain, None
        net = outputs[0].getNet()


def check_scan(block, expected, max_length):
    scan_ins = sorted((b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())),
                      key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    if not scan_ins:
        report(False, "scan", "no scan_in ports")
        return
    chains = [(port.getName(), *trace_chain(port)) for port in scan_ins]
    if not any(flops for _, flops, _ in chains):
        note("scan", f"no chain stitched yet ({len(scan_ins)} scan_in ports reach no SI pin): chains not judged")
        return
    bad = []
    lengths = []
    domains = set()
    on_chain = set()
    for name, chain, end in chains:
        if end is None:
            bad.append(f"chain from {name} reaches no scan output")
            continue
        if end != name.replace("scan_in", "scan_out"):
            bad.append(f"chain from {name} ends at {end}")
        clocks = set()
        for inst in chain:
            on_chain.add(inst.getName())
            clocks.add(clock_domain(inst.findITerm("CLK")))
        if len(clocks) != 1 or None in clocks:
            bad.append(f"chain from {name} spans clocks {sorted(map(str, clocks))}")
        domains |= clocks
        lengths.append(len(chain))
        if len(chain) > max_length:
            bad.append(f"chain from {name} holds {len(chain)} flops")
    flops = [i for i in block.getInsts() if i.findITerm("CLK") is not None and i.findITerm("SI") is not None
             and not i.getName().startswith("spare_")]
    off = len(flops) - len(on_chain)
    text = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {max_length}), "
            f"one clock each ({', '.join(sorted(map(str, domains)))})" if lengths else "no chain traced")
    if len(lengths) != expected:
        bad.append(f"{len(lengths)} chains traced, {expected} expected")
    report(not bad, "scan", "; ".join(bad[:8]) if bad else text)
    if off:
        note("scan", f"{off} scan flops on no chain")


# SPARE CELLS

def check_spares(block, values, soft, strip_edge, bank_edge, band):
    prefix = values.get("spare_prefix", [None])[0]
    if prefix is None:
        spares = [i.getName() for i in block.getInsts() if i.getName().startswith("spare_")]
        report(not spares, "spares", f"{len(spares)} cells named spare_ in a revision without spare cells"
               if spares else "none in this revision's settings, none in the layout")
        return
    for key in ("spare_groups", "spare_group_cells", "spare_tie_cell"):
        if key not in values:
            raise Missing(f"the settings name spare_prefix but not {key}")
    expected = int(values["spare_groups"][0])
    masters = sorted(values["spare_group_cells"] + values["spare_tie_cell"])
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    bad = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(prefix):
            continue
        match = re.match(re.escape(prefix) + r"g(\d+)_", name)
        if not match:
            bad.append(f"{name} has the prefix but no group")
            continue
        groups.setdefault(int(match.group(1)), []).append(inst)
    centres = []
    for number, insts in sorted(groups.items()):
        found = sorted(i.getMaster().getName() for i in insts)
        if found != masters:
            bad.append(f"group {number} holds {len(found)} cells, not the {len(masters)} of the settings")
            continue
        ties = [i for i in insts if i.getMaster().getName() in values["spare_tie_cell"]]
        tie_nets = [t.getNet() for t in ties[0].getITerms() if t.isOutputSignal() and t.getNet() is not None]
        if len(tie_nets) != 1:
            bad.append(f"group {number}: its tie cell drives no net")
            continue
        tie_net = tie_nets[0]
        for inst in insts:
            if inst in ties:
                continue
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                bad.append(f"{inst.getName()} is not placed")
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                net = iterm.getNet()
                if iterm.isInputSignal() and (net is None or net.getName() != tie_net.getName()):
                    bad.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on the group's tie cell")
                if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    bad.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives a load")
        others = [i for i in tie_net.getITerms() if not i.getInst().getName().startswith(f"{prefix}g{number:03d}_")]
        if others:
            bad.append(f"group {number}'s tie net reaches {others[0].getInst().getName()}")
        boxes = [i.getBBox() for i in insts]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
    if len(groups) != expected:
        bad.append(f"{len(groups)} groups, {expected} expected")

    # Spread: every placeable site of the band and the west strip lies within 1.5 grid pitches of a
    # group's centre (the farthest point of a full square grid lies 0.71 pitches from the nearest grid
    # point, but grid points that fall in a halo or a channel are dropped, so rows beside a macro lie
    # further), and each region holds groups in proportion to its rows, within 30%. The pitch is the
    # square root of the sampled rows' area over the groups expected.
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box, halo = box_of(inst.getBBox()), inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
            halos.append((box[0] - grow[0], box[1] - grow[1], box[2] + grow[2], box[3] + grow[3]))
    step = 2 * dbu
    samples = {"band": [], "west strip": []}
    row_height = None
    for row in block.getRows():
        box = box_of(row.getBBox())
        row_height = box[3] - box[1]
        y = (box[1] + box[3]) // 2
        for x in range(box[0] + step // 2, box[2], step):
            point = (x, y)
            if any(inside(point, zone) for zone in soft + halos):
                continue
            if x < strip_edge:
                samples["west strip"].append(point)
            elif band[1] <= y < band[3] or x < bank_edge:
                samples["band"].append(point)
    total = sum(len(v) for v in samples.values())
    if not centres or not total:
        bad.append("no group or no placeable rows to judge the spread")
    else:
        pitch = ((total * step * row_height) / expected) ** 0.5
        worst, where = 0.0, None
        held_by = {}
        for region, points in samples.items():
            for point in points:
                near = min((point[0] - c[0]) ** 2 + (point[1] - c[1]) ** 2 for c in centres) ** 0.5
                if near > worst:
                    worst, where = near, (region, point)
            held = sum(1 for c in centres if (c[0] < strip_edge) == (region == "west strip"))
            held_by[region] = held
            share = held / len(centres)
            area_share = len(points) / total
            if abs(share - area_share) > 0.3 * area_share:
                bad.append(f"{region} holds {held} groups ({100 * share:.0f}%) for {100 * area_share:.0f}% "
                           "of the placeable rows")
        if worst > 1.5 * pitch:
            bad.append(f"a site of the {where[0]} at ({where[1][0] / dbu:.1f}, {where[1][1] / dbu:.1f}) um lies "
                       f"{worst / dbu:.1f} um from the nearest group, over 1.5 of the {pitch / dbu:.1f} um pitch")
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for g in groups.values() for i in g)
    report(not bad, "spares", "; ".join(bad[:8]) if bad else
           f"{len(groups)} groups of {len(masters)} cells ({area / dbu / dbu:.1f} um2), inputs on their tie cell, "
           f"outputs open; every placeable site within {worst / dbu:.1f} um of a group "
           f"(at most {1.5 * pitch / dbu:.1f}, 1.5 of the {pitch / dbu:.1f} um pitch); band {held_by['band']}, "
           f"west strip {held_by['west strip']} groups")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed layout of ats to its floorplan and scan targets.")
    parser.add_argument("layout", help="placed layout, DEF (or an .odb that OpenROAD can read)")
    parser.add_argument("--platform", help="ASAP7 platform folder, default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's (repeat)")
    parser.add_argument("--revision", choices=("base", "eco", "compact"), default="base",
                        help="base layout, the ECO with icpl_ on the south edge, or the compact revision")
    parser.add_argument("--limits", default="signoff/ats.limits.toml", help="limits with [routing] top_layer")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings file whose top signal layer is held to the limit (repeat)")
    parser.add_argument("--target", type=float, help="utilization over the placeable area, default the "
                        "settings' floorplan_utilization or 0.66")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed rise over the target")
    parser.add_argument("--region-max", type=float, help="highest utilization of a region, default six points "
                        "over the target")
    parser.add_argument("--chains", type=int, default=32, help="scan chains, one from each scan_in port")
    parser.add_argument("--chain-max", type=int, default=1000, help="most flops in a scan chain")
    args = parser.parse_args(sys.argv[1:])

    try:
        if not os.path.isfile(args.layout):
            raise Missing(f"layout {args.layout} not found")
        top_layer, top_supply = read_limits(args.limits)
        settings = read_settings(args.settings) if args.settings else []
        values = read_values(args.settings)
        if args.target is None:
            args.target = float(values.get("floorplan_utilization", [0.66])[0])
        if args.region_max is None:
            args.region_max = round(args.target + 0.06, 4)
        tech, block = read_layout(args)
    except Missing as problem:
        print(f"FAIL input: {problem}")
        print("check_floorplan: FAIL (input missing)")
        return 2

    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    banks, tables, regfiles = find_macros(block)
    std_cells = [i for i in block.getInsts() if is_counted(i)]
    check_macros(tech, block, banks, tables, regfiles, core)
    strip_edge = None
    if len(banks) == 32 and len(tables) == 3:
        m4 = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
        channels, strip_edge, north, south = check_pairs(banks, tables, regfiles, core, m4.getGridPatternY(0)[2])
        band = (strip_edge, max(b.getBBox().yMax() for b in south), core[2],
                min(b.getBBox().yMin() for b in north))
        soft = check_keepouts(block, banks + tables + regfiles, channels, std_cells)
        bank_edge = min(b.getBBox().xMin() for b in banks)
        check_utilization(block, std_cells, soft, strip_edge, bank_edge, band,
                          (args.target, args.tolerance, args.region_max))
        check_spares(block, values, soft, strip_edge, bank_edge, band)
    else:
        report(False, "regions", "the bank rows are incomplete, so regions cannot be drawn")
    check_pins(tech, block, die, top_layer, args.revision, strip_edge)
    check_routing(tech, block, top_layer, top_supply, settings)
    check_scan(block, args.chains, args.chain_max)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


try:
    status = main()
except Exception as crash:
    print(f"check_floorplan: ERROR {type(crash).__name__}: {crash}")
    status = 2
sys.exit(status)
