#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"equiv_summary: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="what an equivalence run proved, and whether it passed")
    parser.add_argument("report", help="JSON report of the run")
    parser.add_argument("--status", required=True, help="file holding the run's exit status")
    args = parser.parse_args()

    try:
        status = open(args.status).read().strip()
    except OSError:
        fail(f"no exit status in {args.status}: the run did not end")
    if status != "0":
        fail(f"exit status {status}" + (" (time-out)" if status == "124" else ""))

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        designs = {design["role"]: design["compare_points"] for design in report["designs"]}
        golden = designs["golden"]
        candidate = designs["candidate"]
        points = (golden["collected"], golden["top_outputs"], golden["sequential_inputs"], golden["other"])
        outputs = report["counted"]["outputs_compared"]
        pins = report["counted"]["box_pins_compared"]
        stores = report["counted"]["stores"]
        assumes = report["assumes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"report {args.report} unreadable or without its sections: {error!r}")

    # PROVED
    print("compared: {} points of the golden side ({} outputs, {} register inputs, {} others)".format(*points)
          + f", {outputs} output bits and {pins} macro pins in all")
    print(f"register bits: golden {stores[0]}, candidate {stores[1]}")
    if stores[0] != stores[1]:
        print(f"not paired: {abs(stores[0] - stores[1])} register bits of one side have no partner "
              "(synthesis drops registers that nothing reads, and its register record lists them)")

    # ASSUMED
    for assumption in assumes:
        print(f"assumed: {assumption}")

    open_points = sum(side.get(key, 0) for side in (golden, candidate) for key in ("open", "broken", "one_sided"))
    if verdict != "EQUIVALENT" or open_points:
        fail(f"verdict {verdict}, {open_points} open, broken or one-sided points")
    print("equiv_summary: PASS")


if __name__ == "__main__":
    main()
