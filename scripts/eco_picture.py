#!/usr/bin/env python3
"""Picture of an ECO: the layout's cells in grey, the macros darker, the cells that the ECO added in red and the
places of those it removed in blue, written as PNG."""
import argparse
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if not match or not area or start < 0 or end < 0:
        sys.exit(f"eco_picture: {path} has no units, die area or components")
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                                         text[start:end], re.M):
        cells[name] = (master, int(x), int(y))
    return int(match.group(1)), tuple(int(value) for value in area.groups()), cells


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="layout before the ECO (DEF)")
    parser.add_argument("eco", help="layout after the ECO (DEF)")
    parser.add_argument("--changes", required=True, help="change report with 'added NAME' and 'removed NAME' lines")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--out", required=True, help="written: the whole block (PNG)")
    parser.add_argument("--zoom-out", required=True, help="written: the region of the changes (PNG)")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    units, die, cells = read_def(args.eco)
    _, _, base_cells = read_def(args.base)
    sizes = read_sizes(args.lef, units)
    added, removed = [], []
    with open(args.changes) as handle:
        for line in handle:
            match = re.match(r"^\s+(added|removed)\s+(\S+) \(", line)
            if match:
                (added if match.group(1) == "added" else removed).append(match.group(2))
    if not added:
        sys.exit(f"eco_picture: no added cells in {args.changes}")
    for name in added:
        if name not in cells:
            sys.exit(f"eco_picture: added cell {name} is not in {args.eco}")
    for name in removed:
        if name not in base_cells:
            sys.exit(f"eco_picture: removed cell {name} is not in {args.base}")

    def draw(window, path, mark):
        x0, y0, x1, y1 = window
        width = args.width
        height = max(1, round(width * (y1 - y0) / (x1 - x0)))
        scale = width / (x1 - x0)
        pixels = bytearray(b"\xff" * width * height * 3)

        def fill(ax, ay, bx, by, colour):
            left, right = max(0, int((ax - x0) * scale)), min(width, int((bx - x0) * scale) + 1)
            top, bottom = max(0, int((y1 - by) * scale)), min(height, int((y1 - ay) * scale) + 1)
            if right <= left or bottom <= top:
                return
            for row in range(top, bottom):
                start = (row * width + left) * 3
                pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

        for master, x, y in cells.values():
            w, h = sizes.get(master, (0, 0))
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            colour = (120, 120, 120) if w > 20 * units else (205, 205, 205)
            fill(x, y, x + w, y + h, colour)
        half = mark / scale / 2
        for name in removed:
            master, x, y = base_cells[name]
            fill(x - half, y - half, x + half, y + half, (40, 80, 220))
        for name in added:
            master, x, y = cells[name]
            fill(x - half, y - half, x + half, y + half, (220, 30, 30))
        write_png(path, width, height, pixels)

    draw(die, args.out, 5)
    xs = [cells[name][1] for name in added] + [base_cells[name][1] for name in removed]
    ys = [cells[name][2] for name in added] + [base_cells[name][2] for name in removed]
    margin = 10 * units
    window = (max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
              min(die[2], max(xs) + margin), min(die[3], max(ys) + margin))
    draw(window, args.zoom_out, 5)
    print(f"eco_picture: {len(added)} added and {len(removed)} removed cells, region "
          f"{window[0] / units:.1f} {window[1] / units:.1f} to {window[2] / units:.1f} {window[3] / units:.1f} um")


if __name__ == "__main__":
    main()
