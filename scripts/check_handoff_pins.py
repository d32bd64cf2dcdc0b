#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DIRECTIONS = {"input", "output", "inout"}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# NETLIST
def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(rf"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*"
                             rf"({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)\s*;")
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name[1:] if name.startswith("\\") else name
            for bit in bits(name, None if msb == "" else int(msb), None if lsb == "" else int(lsb)):
                ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield token.group(0)


def liberty_groups(path):
    """Nested groups as (type, arguments, attributes, children)."""
    tokens = list(liberty_tokens(read_text(path)))
    position = 0

    def group_body(outermost=False):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                if outermost:
                    raise ViewError(f"{path}: unbalanced braces")
                position += 1
                return attributes, children
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ViewError(f"{path}: cannot parse near '{name}'")
        if not outermost:
            raise ViewError(f"{path}: unbalanced braces")
        return attributes, children

    attributes, children = group_body(outermost=True)
    return children


def liberty_ports(path, top):
    libraries = [group for group in liberty_groups(path) if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    _, _, _, library = libraries[0]
    widths = {}
    for kind, arguments, attributes, _ in library:
        if kind == "type" and arguments:
            if "bit_from" not in attributes or "bit_to" not in attributes:
                raise ViewError(f"{path}: type {arguments[0]} has no bit range")
            widths[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell {top}, found {len(cells)}")
    ports, supplies = {}, []
    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supplies += arguments
        elif kind == "pin":
            for name in arguments:
                ports[name] = attributes.get("direction", "")
        elif kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in widths:
                raise ViewError(f"{path}: bus {arguments[0]} has no known bus_type")
            direction = attributes.get("direction", "")
            for bit in bits(arguments[0], *widths[bus_type]):
                ports[bit] = direction
            for member, names, member_attributes, _ in children:
                if member == "pin" and "direction" in member_attributes:
                    for name in names:
                        ports[name] = member_attributes["direction"]
    if not ports:
        raise ViewError(f"{path}: cell {top} has no pins")
    return ports, supplies


# LEF
def lef_pins(path, top):
    lines = [line.split("#")[0].split() for line in read_text(path).splitlines()]
    signal, supply, shapes = {}, {}, {}
    in_macro = False
    pin = None
    for words in lines:
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
            continue
        if not in_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == top:
            break
        if words[0] == "PIN":
            pin = {"direction": "", "use": "signal"}
            name = words[1]
            shapes[name] = 0
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1].lower()
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            shapes[name] += 1
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            target = supply if pin["use"] in ("power", "ground") else signal
            target[name] = pin["direction"]
            pin = None
    if not signal:
        raise ViewError(f"{path}: macro {top} has no signal pins")
    return signal, supply, shapes


# COMPARISON
def compare(label, view, reference, problems):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(name for name in set(reference) & set(view) if reference[name] != view[name])
    for kind, names in (("missing", missing), ("not in the netlist", extra)):
        if names:
            problems.append(f"{label}: {len(names)} {'pin' if len(names) == 1 else 'pins'} {kind}: {' '.join(names[:8])}")
    for name in turned[:8]:
        problems.append(f"{label}: {name} is {view[name] or 'without direction'}, the netlist has {reference[name]}")
    if len(turned) > 8:
        problems.append(f"{label}: {len(turned) - 8} more pins with another direction")
    return not (missing or extra or turned)


def check_supplies(label, supplies, expected, problems):
    if sorted(supplies) != sorted(expected):
        problems.append(f"{label}: supply pins {' '.join(sorted(supplies)) or 'none'}, expected {' '.join(sorted(expected))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", nargs="*", default=[])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    problems = []
    try:
        reference = netlist_ports(args.netlist, args.top)
        print(f"{args.netlist}: {len(reference)} ports")
        for path in args.liberty:
            ports, supplies = liberty_ports(path, args.top)
            if compare(path, ports, reference, problems):
                print(f"{path}: pins and directions agree")
            check_supplies(path, supplies, args.supplies, problems)
        for path in args.verilog:
            if compare(path, netlist_ports(path, args.top), reference, problems):
                print(f"{path}: ports and directions agree")
        signal, supply, shapes = lef_pins(args.lef, args.top)
        if compare(args.lef, signal, reference, problems):
            print(f"{args.lef}: signal pins and directions agree")
        check_supplies(args.lef, supply, args.supplies, problems)
        bare = sorted(name for name, count in shapes.items() if count == 0)
        if bare:
            problems.append(f"{args.lef}: {len(bare)} {'pin' if len(bare) == 1 else 'pins'} without a shape: {' '.join(bare[:8])}")
    except ViewError as error:
        problems.append(str(error))
    for problem in problems:
        print(problem)
    print("check_handoff_pins: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
