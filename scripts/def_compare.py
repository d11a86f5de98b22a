#!/usr/bin/env python3
"""Compares the cells and nets of a DEF after a metal-only change with those of its start."""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTE_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_sections(path):
    sections = {"UNITS": 1000}
    name = None
    with open(path) as handle:
        for line in handle:
            if name is None and line.startswith("UNITS DISTANCE MICRONS"):
                sections["UNITS"] = int(line.split()[3])
            elif name is None:
                word = line.split(" ", 1)[0]
                if word in SECTIONS and line.rstrip().endswith(";"):
                    name = word
                    sections[name] = []
            elif line.startswith("END " + name):
                name = None
            else:
                sections[name].append(line.rstrip("\n"))
    missing = [section for section in ("COMPONENTS", "NETS") if section not in sections]
    if missing:
        raise ValueError(f"no {' or '.join(missing)} in {path}")
    return sections


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def components(lines):
    cells = {}
    for statement in statements(lines):
        words = statement.rstrip(" ;").split()
        cells[words[1]] = " ".join(words[2:])
    return cells


def nets(lines):
    """Connections and routes of each net. A route is kept as the set of its pieces, so that the same wires
    written in another order compare equal."""
    found = {}
    for statement in statements(lines):
        body = statement.rstrip(" ;")
        name = body.split()[1]
        match = ROUTE_START.search(body)
        head = body if match is None else body[:match.start()]
        route = "" if match is None else body[match.start():]
        connections = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0])))
        rules = tuple(sorted(part.strip() for part in head.split("+")[1:]))
        pieces = frozenset(piece.strip() for piece in re.split(r"\+ ROUTED|\bNEW\b", route) if piece.strip())
        layers = frozenset(piece.split()[0] for piece in pieces if re.match(r"(M[0-9]+|Pad)\b", piece))
        found[name] = (connections, rules, pieces, layers)
    return found


def wire_length(pieces, units):
    total = 0
    for piece in pieces:
        path = re.split(r"\b(RECT|VIRTUAL)\b|\bVIA", piece)[0]
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="start DEF")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--touched", help="file of the nets that the change may reroute, one a line")
    parser.add_argument("--list", help="file for the nets whose routing changed, with their layers")
    args = parser.parse_args()

    try:
        before = read_sections(args.before)
        after = read_sections(args.after)
    except (OSError, ValueError) as error:
        print(f"def compare: {error}")
        return 2
    touched = None
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    faults = []

    units = after["UNITS"]

    # CELLS
    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    for name in sorted(cells_before.keys() - cells_after.keys()):
        faults.append(f"cell removed: {name}")
    for name in sorted(cells_after.keys() - cells_before.keys()):
        faults.append(f"cell added: {name} {cells_after[name]}")
    for name in sorted(cells_before.keys() & cells_after.keys()):
        if cells_before[name] != cells_after[name]:
            faults.append(f"cell changed: {name} {cells_before[name]} -> {cells_after[name]}")

    # PINS AND POWER
    for section in ("PINS", "SPECIALNETS"):
        if before.get(section) != after.get(section):
            faults.append(f"{section} differ")

    # NETS
    nets_before = nets(before["NETS"])
    nets_after = nets(after["NETS"])
    rerouted = []
    for name in sorted(nets_before.keys() | nets_after.keys()):
        old = nets_before.get(name)
        new = nets_after.get(name)
        if old == new:
            continue
        if old is None:
            kind = "new"
        elif new is None:
            kind = "removed"
        elif old[0] != new[0]:
            kind = "reconnected"
        elif old[1] != new[1]:
            kind = "rules"
        else:
            kind = "rerouted"
        layers_old = " ".join(sorted(old[3])) if old else "-"
        layers_new = " ".join(sorted(new[3])) if new else "-"
        length_old = wire_length(old[2], units) if old else 0
        length_new = wire_length(new[2], units) if new else 0
        rerouted.append(f"{name} {kind} wire {length_old:.2f} -> {length_new:.2f} um, "
                        f"layers {layers_old or '-'} -> {layers_new or '-'}")
        if touched is not None and name not in touched:
            faults.append(f"net changed but not touched: {name} ({kind})")

    print(f"def compare: {len(cells_before)} cells before, {len(cells_after)} after; "
          f"{len(nets_before)} nets before, {len(nets_after)} after")
    print(f"nets changed: {len(rerouted)}")
    for line in rerouted:
        print(f"  {line}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(line + "\n" for line in rerouted))
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if len(faults) > 50:
        print(f"FAULT ... {len(faults) - 50} more")
    print("DEF COMPARE FAIL" if faults else "DEF COMPARE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
