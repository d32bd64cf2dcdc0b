#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = r"^module\s+{top}\s*\((?P<ports>[^;]*)\)\s*;"
DECLARATION = r"^(?P<indent>\s*)output\s+(?P<range>\[[^\]]*\]\s*)?{port}\s*;"
PHYSICAL = re.compile(r"^\s*(?!module\b)[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$\n?", re.M)


def fail(message):
    print(f"strip_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist for equivalence, without the given outputs "
                                                 "of the top and without cells that connect nothing")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports", help="output of the top")
    parser.add_argument("--remove-spares", metavar="PREFIX",
                        help="also remove the cells named PREFIX*, which must drive no net that anything else reads, "
                             "and the nets that only they use")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")

    # PORTS
    # A removed output stays as a wire, so that the cells which drove it keep their connections.
    header = re.search(HEADER.format(top=re.escape(args.top)), text, re.M)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group("ports").split(",")]
    for port in args.ports:
        if port not in ports:
            fail(f"{args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(DECLARATION.format(port=re.escape(port)), re.M)
        found = declaration.findall(text)
        if len(found) != 1:
            fail(f"{len(found)} output declarations of {port}, not one")
        text = declaration.sub(lambda match: f"{match.group('indent')}wire {match.group('range') or ''}{port};",
                               text)
    joined = ",\n    ".join(ports)
    start = header.start("ports")
    text = text[:start] + joined + text[header.end("ports"):]

    # PHYSICAL CELLS
    # Taps, fill and decaps have no signal pins and no logic.
    text, physical = PHYSICAL.subn("", text)

    # SPARE CELLS
    # Spare cells have their inputs on their own tie cells and their outputs open: no logic reads them, so a
    # copy for equivalence leaves them out. Each net that a spare cell uses must be used by spare cells alone.
    spares = 0
    if args.remove_spares:
        instance = re.compile(r"^\s*[A-Za-z_][\w$]*\s+\\?" + re.escape(args.remove_spares) + r"\S*\s*\((.*?)\);\s*$\n?",
                              re.M | re.S)
        found = list(instance.finditer(text))
        nets = set()
        for match in found:
            nets |= set(re.findall(r"\.\w+\(\s*(\\?[^\s()]+)\s*\)", match.group(1)))
        text = instance.sub("", text)
        spares = len(found)
        if not spares:
            fail(f"no cell named {args.remove_spares}* in the netlist")
        for net in sorted(nets):
            declaration = re.compile(rf"^\s*wire\s+{re.escape(net)}\s*;\s*$\n?", re.M)
            text, removed = declaration.subn("", text)
            if re.search(rf"(?<![\w$\\]){re.escape(net)}(?![\w$])", text):
                fail(f"net {net} of a spare cell is used by other cells or ports")

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"strip_netlist: {len(args.ports)} ports and {physical} cells without connections removed"
          + (f", {spares} spare cells removed" if args.remove_spares else ""))


if __name__ == "__main__":
    main()
