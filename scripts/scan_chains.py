#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^chain\s+(\d+)\s+(\d+) flops\s+scan_out (follows|inverts) scan_in$")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="chain table for the scan shift bench, from the layout's chain report")
    parser.add_argument("report", help="chain report of the layout: one line a chain, traced from scan_in to scan_out")
    parser.add_argument("table", help="written: index, flops, 1 if scan_out inverts scan_in")
    parser.add_argument("--chains", type=int, default=32)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")

    chains = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            fail(f"{args.report}:{number}: unparsed line: {line.strip()}")
        index, flops = int(match.group(1)), int(match.group(2))
        if index >= args.chains or index in chains or flops == 0:
            fail(f"{args.report}:{number}: chain {index} out of range, repeated or empty")
        # Each scan flop inverts from SI to QN, so the polarity follows the count of flops.
        inverts = match.group(3) == "inverts"
        if inverts != bool(flops % 2):
            print(f"scan_chains: note: chain {index} has {flops} flops and {'inverts' if inverts else 'follows'}")
        chains[index] = (flops, inverts)

    missing = sorted(set(range(args.chains)) - set(chains))
    if missing:
        fail(f"chains {missing} missing from {args.report}")

    with open(args.table, "w") as table:
        for index in sorted(chains):
            flops, inverts = chains[index]
            table.write(f"{index} {flops} {int(inverts)}\n")
    print(f"scan_chains: {len(chains)} chains, {sum(flops for flops, _ in chains.values())} flops")


if __name__ == "__main__":
    main()
