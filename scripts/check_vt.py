#!/usr/bin/env python3
import argparse
import re
import sys

VT = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def count_cells(def_path):
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    in_components = False
    declared = None
    seen = 0
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
                continue
            if in_components and words[0] == "-":
                seen += 1
                master = words[2]
                if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                match = VT.search(master)
                if match:
                    counts[match.group(1)] += 1
    if declared is None:
        raise SystemExit(f"check_vt: {def_path} has no COMPONENTS section")
    if seen != declared:
        raise SystemExit(f"check_vt: {def_path} declares {declared} components but lists {seen}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()
    counts = count_cells(args.def_file)
    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit(f"check_vt: no standard cells found in {args.def_file}")
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  SLVT share {share:.1f}%"
          f" (bound {args.max_slvt_pct:.0f}%)")
    if share > args.max_slvt_pct:
        print("check_vt: FAIL, the SLVT share is over its bound")
        return 1
    print("check_vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
