"""Judge the routed layout from the flow's own final report: no router violation, no wiring fault, no negative slack.

A miss passes only where the list of open items names it, in the row form NAME:CHECK:ITEM followed by
its reason, with the slack items written as setup/MODE/CORNER and hold/MODE/CORNER and the routing items
as router_violations and wiring_faults.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

CHECKS = [(check, mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF") for check in ("setup", "hold")]


def read_report(path):
    """{(check, mode, corner): slack in ps}, the router's violation count and the wiring fault count; a gap or
    a repeated line is an error."""
    slacks = {}
    counts = {"router violations": None, "wiring faults": None}
    limits = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("slack "):
            found = re.fullmatch(r"slack (setup|hold)\s+(\w+)\s+(\w+)\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps", line.strip())
            if not found:
                raise ValueError(f"{path}:{number}: unreadable slack line: {line.strip()}")
            check, mode, corner, slack, _ = found.groups()
            if (check, mode, corner) in slacks:
                raise ValueError(f"{path}:{number}: second slack line for {check}/{mode}/{corner}")
            slacks[(check, mode, corner)] = float(slack)
        elif line.startswith("slew and capacitance violations"):
            found = re.fullmatch(r"slew and capacitance violations (\d+)", line.strip())
            if not found:
                raise ValueError(f"{path}:{number}: unreadable limit count: {line.strip()}")
            limits = int(found.group(1))
        elif line.startswith(tuple(counts)):
            found = re.fullmatch(r"(router violations|wiring faults) (\d+)", line.strip())
            if not found:
                raise ValueError(f"{path}:{number}: unreadable count: {line.strip()}")
            if counts[found.group(1)] is not None:
                raise ValueError(f"{path}:{number}: second line of {found.group(1)}")
            counts[found.group(1)] = int(found.group(2))
    missing = [f"{check}/{mode}/{corner}" for check, mode, corner in CHECKS if (check, mode, corner) not in slacks]
    if missing:
        raise ValueError(f"{path}: no slack for {', '.join(missing)}")
    for name, count in counts.items():
        if count is None:
            raise ValueError(f"{path}: no line of {name}")
    return slacks, counts["router violations"], counts["wiring faults"], limits


def read_pending(path, design):
    """[(check, item pattern, reason)] of the rows that name this design."""
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        name, check, item = (key.split(":", 2) + ["", ""])[:3]
        if not fnmatch.fnmatchcase(design, name) or not check:
            continue
        if len(reason.split()) < 3:
            raise ValueError(f"{path}:{number}: {key} needs a reason of three words or more")
        rows.append((check, item or "*", reason.strip()))
    return rows


def listed(rows, check, item):
    for row_check, pattern, reason in rows:
        if row_check == check and fnmatch.fnmatchcase(item, pattern):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        slacks, violations, faults, limits = read_report(args.report)
        rows = read_pending(args.pending, args.design)
    except (OSError, ValueError) as error:
        print(f"flow-check: FAIL, cannot judge: {error}")
        return 1

    failed = 0
    for check, mode, corner in CHECKS:
        item = f"{check}/{mode}/{corner}"
        slack = slacks[(check, mode, corner)]
        if slack >= 0:
            print(f"flow-check: {item:18s} {slack:9.1f} ps  met")
            continue
        reason = listed(rows, "slack", item)
        if reason:
            print(f"flow-check: {item:18s} {slack:9.1f} ps  missed, listed: {reason}")
        else:
            print(f"flow-check: {item:18s} {slack:9.1f} ps  MISSED")
            failed += 1
    if violations:
        reason = listed(rows, "routing", "router_violations")
        if reason:
            print(f"flow-check: router violations {violations}, listed: {reason}")
        else:
            print(f"flow-check: router violations {violations}, NOT LISTED")
            failed += 1
    else:
        print("flow-check: router violations 0")
    if faults:
        reason = listed(rows, "routing", "wiring_faults")
        if reason:
            print(f"flow-check: wiring faults {faults}, listed: {reason}")
        else:
            print(f"flow-check: wiring faults {faults}, NOT LISTED")
            failed += 1
    else:
        print("flow-check: wiring faults 0")

    if limits is not None:
        print(f"flow-check: note: {limits} slew and capacitance violations, which this check does not judge")
    print(f"flow-check: {'FAIL' if failed else 'PASS'}, {failed} unlisted miss{'es' if failed != 1 else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
