"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are taken as given: relative ones would count from the DEF's folder, and a missing
    # technology LEF only costs the vias, with a warning.
    for path in args.lef + args.gds + [args.def_file, args.lyt]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} is missing")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        sys.exit(f"merge_gds: the DEF's top cell is {top.name if top else 'missing'}, not {args.top}")

    # CELL LAYOUTS
    # Each LEF macro that the DEF places takes the layout of the same name. One without a layout is an
    # error unless --allow-empty names it, and it is then left an empty cell. Via cells stay as read.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    emptied = set()
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = re.sub(r"_VAR\d+$", "", cell.name)
        if name not in macros:
            continue
        source = library.cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif empty is not None and empty.fullmatch(name):
            cell.clear()
            emptied.add(name)
        else:
            sys.exit(f"merge_gds: no layout for {name}")
    print(f"merge_gds: {replaced} cells from their layouts; left empty: {', '.join(sorted(emptied)) or 'none'}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
