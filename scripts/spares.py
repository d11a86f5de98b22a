#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

# A spare is named spare_g<N>_<function>, its group's tie cell spare_g<N>_tie and the tie net spare_g<N>_tie_net.
# A net may not share a cell's name: the SPEF reader takes such a net's inner nodes for pins of the cell, and
# leaves the net without parasitics (STA-1652).
SPARE = re.compile(r"^spare_g(\d+)_([a-z]+?)(\d*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
RAILS = {"VDD", "VSS", "1'b0", "1'b1"}


class SpareError(Exception):
    pass


def tie_cell(group):
    return f"spare_g{group}_tie"


def tie_net(group):
    return f"spare_g{group}_tie_net"


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(platform):
    masters = {}
    files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    if not files:
        raise SpareError(f"no LEF files under {platform}")
    for path in files:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return masters


def signal_pins(master, direction):
    return [pin for pin, info in master["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


# LAYOUT AND NETLIST
# Both readers give the same design: cells with their master, place and pins, the pins of every net, the
# rails and the top-level ports.
class Design:
    def __init__(self):
        self.cells = {}             # name -> {"master", "x", "y", "orientation", "pins": {pin: net}}
        self.nets = defaultdict(list)
        self.rails = set(RAILS)
        self.ports = set()
        self.scale = 1.0
        self.core = None
        self.regions = []

    def connect(self, cell, pin, net):
        self.cells[cell]["pins"][pin] = net
        self.nets[net].append((cell, pin))


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SpareError(f"{path}: no UNITS")
    design.scale = float(units.group(1))
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if rows:
        heights = sorted({y for _, y, _, _ in rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 270
        design.core = (min(x for x, _, _, _ in rows) / design.scale, heights[0] / design.scale,
                       max(x + count * step for x, _, count, step in rows) / design.scale,
                       (heights[-1] + pitch) / design.scale)
    for box in re.findall(r"^\s*- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", _section(text, "REGIONS"), re.M):
        design.regions.append(tuple(int(v) / design.scale for v in box))

    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", _section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        x, y, orientation = (int(place.group(2)) / design.scale, int(place.group(3)) / design.scale,
                             place.group(4)) if place else (None, None, None)
        design.cells[plain(match.group(1))] = {"master": match.group(2), "x": x, "y": y,
                                               "orientation": orientation, "pins": {}}
    if not design.cells:
        raise SpareError(f"{path}: no components")

    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", _section(text, "PINS"), re.M):
        design.ports.add(plain(match.group(1)))

    for special in (False, True):
        body = _section(text, "SPECIALNETS" if special else "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
            net = plain(match.group(1))
            head = match.group(2).split("+")[0]
            if special or re.search(r"\+ USE (POWER|GROUND)", match.group(2)):
                design.rails.add(net)
            for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if cell == "PIN":
                    design.nets[net].append(("PIN", plain(pin)))
                elif cell != "*":
                    cell = plain(cell)
                    if cell not in design.cells:
                        raise SpareError(f"{path}: net {net} names no component {cell}")
                    design.connect(cell, pin, net)
    return design


def _section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_verilog(path, top=None):
    design = Design()
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not modules:
        raise SpareError(f"{path}: no module")
    body = dict(modules).get(top) if top else modules[-1][1]
    if body is None:
        raise SpareError(f"{path}: no module {top}")
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            for name in re.sub(r"\[[^]]*\]", " ", statement).split()[1:]:
                design.ports.add(plain(name.rstrip(",")))
            continue
        if word in ("wire", "tri", "supply0", "supply1"):
            continue
        assign = re.match(r"assign (\\\S+ |\S+) = (\\\S+ |\S+)$", statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = re.match(r"(\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*)\)$", statement)
        if not instance:
            continue
        name = plain(instance.group(2))
        design.cells[name] = {"master": instance.group(1), "x": None, "y": None, "orientation": None, "pins": {}}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3) + " "):
            if net:
                design.connect(name, pin, plain(net))
    if not design.cells:
        raise SpareError(f"{path}: no instances")
    # A port joined to a net by assign counts as a load of that net.
    for port, net in aliases.items():
        design.nets[net].append(("PIN", port))
    for net in list(design.nets):
        if net in design.ports or re.sub(r"\[\d+\]$", "", net) in design.ports:
            design.nets[net].append(("PIN", net))
    return design


def read_design(path, top=None):
    return read_def(path) if path.endswith(".def") else read_verilog(path, top)


# FREE OR USED
# A spare is free while none of its outputs has a load and every input sits on its own group's tie net.
# A spare that drives anything is used, and is then logic like any other cell, so long as every input is on
# a net of its own (a clock pin off every tie net). Every other spare is half wired, and is refused.
def classify(design, masters):
    groups = defaultdict(list)
    for name in design.cells:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    states = {}

    tie_nets = {}
    for group, members in groups.items():
        if tie_cell(group) in design.cells:
            nets = set(design.cells[tie_cell(group)]["pins"].values())
            tie_nets[group] = tie_net(group) if tie_net(group) in nets else None
    every_tie = {net for net in tie_nets.values() if net}

    for group, members in sorted(groups.items()):
        own = tie_nets.get(group)
        for name in sorted(members):
            cell = design.cells[name]
            master = masters.get(cell["master"])
            if master is None:
                states[name] = ("bad", f"master {cell['master']} not in the LEF")
                continue
            if name == tie_cell(group):
                continue
            if own is None:
                states[name] = ("bad", f"group {group} has no tie cell on net {tie_net(group)}")
                continue
            loaded = [pin for pin in signal_pins(master, "OUTPUT")
                      if any(load != (name, pin) for load in design.nets.get(cell["pins"].get(pin), []))]
            inputs = {pin: cell["pins"].get(pin) for pin in signal_pins(master, "INPUT")}
            tied = [pin for pin, net in inputs.items() if net == own]
            problems = []
            for pin, net in sorted(inputs.items()):
                if net is None:
                    problems.append(f"{pin} unconnected")
                elif net in design.rails:
                    problems.append(f"{pin} on rail {net}")
                elif net in every_tie and net != own:
                    problems.append(f"{pin} on another group's tie net {net}")
            if not loaded and len(tied) == len(inputs) and not problems:
                states[name] = ("free", "")
            elif not loaded:
                problems.append("no output load, yet not every input on its tie net")
                states[name] = ("bad", ", ".join(problems))
            else:
                clocks = [pin for pin in tied if master["pins"][pin]["use"] == "CLOCK"]
                if clocks:
                    problems.append(f"drives logic with {' '.join(clocks)} still tied")
                states[name] = ("bad", ", ".join(problems)) if problems else ("used", "")

    # A tie cell may drive only the inputs of its own group's spares.
    for group, members in sorted(groups.items()):
        tie = tie_cell(group)
        if tie not in design.cells:
            continue
        net = tie_nets.get(group)
        if net is None:
            states[tie] = ("bad", f"output not on net {tie_net(group)}")
            continue
        strangers = [f"{cell}/{pin}" for cell, pin in design.nets[net] if cell != tie and (
            cell not in members or pin not in signal_pins(masters[design.cells[cell]["master"]], "INPUT"))]
        if strangers:
            states[tie] = ("bad", f"drives {' '.join(strangers[:4])}, outside its group's spares")
        elif any(states.get(cell, ("",))[0] == "used" for cell, _ in design.nets[net]):
            states[tie] = ("used", "")
        else:
            states[tie] = ("free", "")
    return states


def free_spares(design, masters):
    return sorted(name for name, (state, _) in classify(design, masters).items() if state == "free")


def spare_function(name):
    match = SPARE.match(name)
    return match.group(2) if match else None


# REACH
# The largest distance from any standard cell's centre to the centre of its nearest group.
def centre(design, masters, name):
    cell = design.cells[name]
    width, height = masters[cell["master"]]["size"]
    return cell["x"] + width / 2, cell["y"] + height / 2


def reach(design, masters):
    points = defaultdict(list)
    for name in design.cells:
        match = SPARE.match(name)
        if match:
            points[int(match.group(1))].append(centre(design, masters, name))
    centres = [(sum(x for x, _ in p) / len(p), sum(y for _, y in p) / len(p)) for p in points.values()]
    worst = (0.0, None)
    worst_manhattan = 0.0
    for name, cell in design.cells.items():
        master = masters.get(cell["master"])
        if master is None or master["class"] != "CORE" or cell["master"].startswith(PHYSICAL) or SPARE.match(name):
            continue
        x, y = centre(design, masters, name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        worst_manhattan = max(worst_manhattan, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
        if distance > worst[0]:
            worst = (distance, name)
    return worst, worst_manhattan


# EXPECTED GROUPS
# The block's ECO file gives the group count, the tie cell and the mix. Names follow the spare stage: an index
# behind the function only where a group holds more than one cell of it.
def read_eco_file(path):
    with open(path) as handle:
        text = handle.read()
    groups = re.search(r"^set spare_groups\s+(\d+)", text, re.M)
    tie = re.search(r"^set spare_tie\s+(\S+)", text, re.M)
    mix = re.search(r"^set spare_mix\s+\{(.*?)\}", text, re.M | re.S)
    if not (groups and tie and mix):
        raise SpareError(f"{path}: no spare_groups, spare_tie or spare_mix")
    words = re.sub(r"#[^\n]*", "", mix.group(1)).split()
    if not words or len(words) % 3:
        raise SpareError(f"{path}: spare_mix is not a list of function, master and count")
    entries = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    totals = Counter()
    for function, _, count in entries:
        totals[function] += count
    cells = {"tie": tie.group(1)}
    copies = Counter()
    for function, master, count in entries:
        for _ in range(count):
            suffix = str(copies[function]) if totals[function] > 1 else ""
            copies[function] += 1
            cells[f"{function}{suffix}"] = master
    return int(groups.group(1)), cells


def compare_groups(design, expected_groups, expected_cells):
    found = defaultdict(dict)
    for name, cell in design.cells.items():
        match = SPARE.match(name)
        if match:
            found[int(match.group(1))][name.split("_", 2)[2]] = cell["master"]
    faults = []
    for group in sorted(set(found) | set(range(expected_groups))):
        cells = found.get(group, {})
        if group >= expected_groups:
            faults.append(f"group {group} is beyond the {expected_groups} groups of the ECO file")
        elif not cells:
            faults.append(f"group {group} is missing")
        else:
            for cell in sorted(expected_cells.keys() - cells.keys()):
                faults.append(f"spare_g{group}_{cell} is missing")
            for cell in sorted(cells.keys() - expected_cells.keys()):
                faults.append(f"spare_g{group}_{cell} is not in the mix")
            for cell in sorted(expected_cells.keys() & cells.keys()):
                if cells[cell] != expected_cells[cell]:
                    faults.append(f"spare_g{group}_{cell} is a {cells[cell]}, the mix has {expected_cells[cell]}")
    return faults


def cell_area(design, masters, names):
    return sum(masters[design.cells[name]["master"]]["size"][0] * masters[design.cells[name]["master"]]["size"][1]
               for name in names)


# COMMANDS
def check(args, masters):
    failures = 0
    layouts = [path for path in (args.def_file, args.netlist) if path]
    expected = read_eco_file(args.eco) if args.eco else None
    results = {}
    for path in layouts:
        design = read_design(path, args.top)
        states = classify(design, masters)
        results[path] = states
        if not states:
            print(f"spares: FAIL no spare cells in {path}")
            failures += 1
            continue
        by_state = defaultdict(Counter)
        for name, (state, _) in states.items():
            by_state[state][spare_function(name)] += 1
        groups = {SPARE.match(name).group(1) for name in states}
        print(f"spares in {path}: {len(states)} cells in {len(groups)} groups")
        if expected:
            faults = compare_groups(design, *expected)
            print(f"  groups against {args.eco}: {expected[0]} groups of {len(expected[1])} cells, "
                  f"{len(faults)} faults")
            for fault in faults[:20]:
                print(f"  MIX   {fault}")
            if len(faults) > 20:
                print(f"  MIX   ... {len(faults) - 20} more")
            failures += len(faults)
        for state in ("free", "used", "bad"):
            functions = " ".join(f"{function} {count}" for function, count in sorted(by_state[state].items()))
            print(f"  {state:5s} {sum(by_state[state].values()):5d}  {functions}")
        for name, (state, reason) in sorted(states.items()):
            if state == "used":
                print(f"  used  {name} ({design.cells[name]['master']})")
            elif state == "bad":
                print(f"  BAD   {name} ({design.cells[name]['master']}): {reason}")
                failures += 1
        if path.endswith(".def"):
            non_spare = [name for name, cell in design.cells.items() if not SPARE.match(name)
                         and masters.get(cell["master"], {}).get("class") == "CORE"
                         and not cell["master"].startswith(PHYSICAL)]
            spare_area = cell_area(design, masters, states)
            placed_area = cell_area(design, masters, non_spare)
            (distance, far_cell), manhattan = reach(design, masters)
            print(f"  spare area {spare_area:.1f} um2, {100 * spare_area / placed_area:.2f}% of the other "
                  f"{len(non_spare)} standard cells' {placed_area:.1f} um2")
            print(f"  largest distance from a standard cell to its nearest group centre {distance:.1f} um "
                  f"({far_cell}), {manhattan:.1f} um along the axes")
    if len(results) == 2:
        first, second = (set(states.items()) for states in results.values())
        if first != second:
            differ = sorted({name for name, _ in first ^ second})
            print(f"spares: FAIL the layout and the netlist differ at {' '.join(differ[:6])}")
            failures += 1
    if failures:
        print(f"SPARE CHECK FAIL ({failures})")
        return 1
    print("SPARE CHECK PASS")
    return 0


def write_map(args, masters):
    design = read_def(args.def_file)
    states = classify(design, masters)
    if not states:
        raise SpareError(f"no spare cells in {args.def_file}")
    lines = ["# instance master x_um y_um orientation group (lower-left corner of the placed cell)"]
    for name in sorted(states, key=lambda name: (int(SPARE.match(name).group(1)), name)):
        cell = design.cells[name]
        if cell["x"] is None:
            raise SpareError(f"{name} is not placed")
        lines.append(f"{name} {cell['master']} {cell['x']:.3f} {cell['y']:.3f} {cell['orientation']} "
                     f"{SPARE.match(name).group(1)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare map: {len(states)} cells into {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout or netlist: free, used or half wired.")
    parser.add_argument("command", choices=("check", "free", "map"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--top", help="top module of the netlist, where it holds several")
    parser.add_argument("--eco", help="the block's ECO file, whose group count and mix every layout must hold")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        masters = read_lef(args.platform)
        if args.command == "check":
            if not args.def_file and not args.netlist:
                raise SpareError("give --def, --netlist or both")
            return check(args, masters)
        if args.command == "map":
            if not args.def_file or not args.out:
                raise SpareError("the map needs --def and --out")
            return write_map(args, masters)
        path = args.def_file or args.netlist
        if not path:
            raise SpareError("give --def or --netlist")
        for name in free_spares(read_design(path, args.top), masters):
            print(name)
        return 0
    except (SpareError, OSError, KeyError) as error:
        print(f"spares: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
