#!/usr/bin/env python3
"""Copy of a DEF without one group of spare cells, as a bad input for the floorplan check.

    python3 scripts/drop_spare_group.py build/ats_compact/3_place.def copy.def --group spare_g050_

Removes the group's components, their connections and the nets left without any, and corrects the section
counts. Fails if the group is not in the DEF.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--group", required=True, help="instance name prefix of the group")
    args = parser.parse_args()
    text = open(args.source).read()
    prefix = re.escape(args.group)

    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("drop_spare_group: no COMPONENTS section")
    entries = re.findall(r"^\s*- .*?;\n", components.group(2), re.M | re.S)
    kept = [e for e in entries if not re.match(rf"\s*- {prefix}\S*\s", e)]
    dropped = len(entries) - len(kept)
    if not dropped:
        sys.exit(f"drop_spare_group: no component named {args.group}*")
    text = text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[components.end(2):]

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("drop_spare_group: no NETS section")
    entries = re.findall(r"^\s*- .*?;\n", nets.group(2), re.M | re.S)
    kept = []
    for entry in entries:
        entry = re.sub(rf"\(\s*{prefix}\S*\s+\S+\s*\)\s*", "", entry)
        if not re.search(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]):
            continue
        kept.append(entry)
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[nets.end(2):]
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"drop_spare_group: {dropped} cells of {args.group}* removed, {len(entries) - len(kept)} nets left empty removed")


if __name__ == "__main__":
    main()
