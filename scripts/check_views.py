# ----------------------------------------------------------------------
# check_views.py
# Hand-off views read back against the netlist's ports
# ----------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if high <= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, top):
    text = open(path).read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(found.group(1)):
        for name in names.split(","):
            name = name.strip()
            if high:
                bits = expand(name, int(high), int(low))
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no port")
    return ports


def lef_pins(path, top):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no MACRO {top}")
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        if "LAYER" not in body or "RECT" not in body:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = direction.group(1).lower()
    return pins, supplies


def top_level(body):
    """The text of a group outside its nested groups."""
    kept, depth = [], 0
    for piece in re.split(r"([{}])", body):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            kept.append(piece)
    return "".join(kept)


def liberty_groups(text):
    """Top-level groups of a Liberty block as (kind, name, own text, body)."""
    groups, position = [], 0
    header = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        found = header.search(text, position)
        if not found:
            return groups
        depth, cursor = 1, found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor)
            if not brace:
                raise ValueError(f"unbalanced braces after {found.group(1)} {found.group(2)}")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        body = text[found.end():cursor - 1]
        own = top_level(body)
        groups.append((found.group(1), found.group(2), own, body))
        position = cursor


def liberty_pins(path, top):
    text = open(path).read()
    library = liberty_groups(text)
    if len(library) != 1 or library[0][0] != "library":
        raise ValueError(f"{path}: no single library group")
    inner = liberty_groups(library[0][3])
    widths = {}
    for kind, name, own, _ in inner:
        if kind == "type":
            high = re.search(r"bit_from\s*:\s*(\d+)", own)
            low = re.search(r"bit_to\s*:\s*(\d+)", own)
            widths[name] = (int(high.group(1)), int(low.group(1)))
    cells = [body for kind, name, _, body in inner if kind == "cell" and name == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: no single cell {top}")
    pins, supplies = {}, set()
    for kind, name, own, _ in liberty_groups(cells[0]):
        if kind == "pg_pin":
            supplies.add(name)
            continue
        if kind not in ("pin", "bus"):
            continue
        direction = re.search(r"\bdirection\s*:\s*(\w+)", own)
        if not direction:
            raise ValueError(f"{path}: {kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", own)
            if not bus_type or bus_type.group(1) not in widths:
                raise ValueError(f"{path}: bus {name} has no known bus_type")
            bits = expand(name, *widths[bus_type.group(1)])
        else:
            bits = [name]
        for bit in bits:
            pins[bit] = direction.group(1)
    return pins, supplies


def table_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "edge":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        pins[fields[2]] = fields[0]
    return pins


def compare(view, pins, ports, faults):
    for name in sorted(ports.keys() - pins.keys()):
        faults.append(f"{view}: port {name} of the netlist is missing")
    for name in sorted(pins.keys() - ports.keys()):
        faults.append(f"{view}: pin {name} is not a port of the netlist")
    for name in sorted(pins.keys() & ports.keys()):
        if pins[name] is not None and pins[name] != ports[name]:
            faults.append(f"{view}: pin {name} is {pins[name]}, the netlist has {ports[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        ports = netlist_ports(arguments.netlist, arguments.top)
        print(f"check_views: {arguments.netlist}, {len(ports)} port bits")

        pins, supplies = lef_pins(arguments.lef, arguments.top)
        compare(arguments.lef, pins, ports, faults)
        for name in sorted(SUPPLIES - supplies):
            faults.append(f"{arguments.lef}: supply pin {name} is missing")
        print(f"check_views: {arguments.lef}, {len(pins)} signal pins, supplies {' '.join(sorted(supplies))}")

        for liberty in arguments.liberty:
            pins, supplies = liberty_pins(liberty, arguments.top)
            compare(liberty, pins, ports, faults)
            for name in sorted(SUPPLIES - supplies):
                faults.append(f"{liberty}: pg_pin {name} is missing")
            print(f"check_views: {liberty}, {len(pins)} pins, pg_pins {' '.join(sorted(supplies))}")

        pins = table_pins(arguments.pins)
        for name in sorted(SUPPLIES - pins.keys()):
            faults.append(f"{arguments.pins}: supply pin {name} is missing")
        signals = {name: None for name in pins if name not in SUPPLIES}
        compare(arguments.pins, signals, ports, faults)
        print(f"check_views: {arguments.pins}, {len(signals)} signal pins")
    except (OSError, ValueError) as error:
        print(f"check_views: fail, {error}")
        sys.exit(1)

    for fault in faults[:20]:
        print(f"check_views: {fault}")
    if faults:
        print(f"check_views: fail, {len(faults)} faults")
        sys.exit(1)
    print("check_views: pass")


if __name__ == "__main__":
    main()
