#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import spares

SPARE = re.compile(r"^(?:.*\.)?spare_g(\d+)_([a-z]+)\d+$")


def read_def(path):
    """Places and masters of the cells, and the cells on each signal net, from the spare check's DEF reader."""
    design = spares.read_def(path)
    places = {name: (cell["x"], cell["y"], cell["master"]) for name, cell in design.cells.items()
              if cell["x"] is not None}
    members = {net: [cell for cell, pin in pins if cell != "PIN"] for net, pins in design.nets.items()
               if net not in design.rails}
    return places, members


def main():
    parser = argparse.ArgumentParser(description="Edits, spares and rerouted nets of a metal-only ECO.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the ECO")
    args = parser.parse_args()

    edits = Counter()
    used = []
    with open(args.patch) as handle:
        for line in handle:
            words = re.sub(r"#.*", "", line).split()
            if not words:
                continue
            edits[words[0]] += 1
            if words[0] == "use":
                used.append(spares.plain(words[1]))
    places, members = read_def(args.def_file)

    print(f"edits: {sum(edits[k] for k in ('connect', 'disconnect'))} pin moves "
          f"({edits['connect']} connect, {edits['disconnect']} disconnect), "
          + ", ".join(f"{edits[k]} {k}" for k in ("use", "stands_for", "clock_as", "builds", "chain_insert", "clock_edit")
                      if edits[k]))
    kinds = Counter()
    groups = Counter()
    # The distance is along the axes to the nearest released cell on one of the spare's nets. A spare wired
    # only to other spares shows "spares".
    print("spare               master                         group  x um     y um     joins  nearest um")
    for spare in used:
        match = SPARE.match(spare)
        if not match or spare not in places:
            print(f"eco summary: {spare} is no placed spare")
            return 1
        group, kind = int(match.group(1)), match.group(2)
        kinds[kind] += 1
        groups[group] += 1
        x, y, master = places[spare]
        # The released cells on the spare's nets, other spares, ties and clock buffers of the leaf left out.
        joined = set()
        for net, cells in members.items():
            if spare in cells:
                joined.update(cell for cell in cells if cell != spare and cell in places and not SPARE.match(cell)
                              and not net.startswith("clknet") and not cell.endswith("_tie"))
        distances = [abs(places[c][0] - x) + abs(places[c][1] - y) for c in joined]
        nearest = f"{min(distances):8.1f}" if distances else "  spares"
        print(f"{spare:19s} {master:30s} {group:5d}  {x:7.2f}  {y:7.2f}  {len(joined):5d}  {nearest}")
    print("spares by kind: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("spares by group: " + ", ".join(f"group {group}: {count}" for group, count in sorted(groups.items())))

    states = Counter()
    before = after = 0.0
    layers = set()
    with open(args.changed) as handle:
        for line in handle:
            match = re.match(r"(\S+) (\w+) wire ([\d.]+) -> ([\d.]+) um, layers (.*) -> (.*)$", line.strip())
            if not match:
                print(f"eco summary: unread line in {args.changed}: {line.strip()}")
                return 1
            states[match.group(2)] += 1
            before += float(match.group(3))
            after += float(match.group(4))
            layers.update(match.group(6).split())
    layers.discard("-")
    print("nets: " + ", ".join(f"{count} {state}" for state, count in sorted(states.items()))
          + f"; wire on them {before:.1f} -> {after:.1f} um (+{after - before:.1f}); layers {' '.join(sorted(layers))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
