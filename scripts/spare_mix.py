#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import Counter

from check_floorplan import read_settings
from spares import PHYSICAL, SpareError, read_def, read_lef

# Functions of a group, each with the masters that serve it. The scan flop and the clock gate are the
# block's own, whatever the repair may use; the others keep to the cells that the repair may use.
FUNCTIONS = (
    ("flop", r"^SDFHx"),
    ("gate", r"^ICGx"),
    ("nand", r"^NAND2x"),
    ("nor", r"^NOR2x"),
    ("inv", r"^INVx"),
    ("aoi", r"^AOI\d+x"),
    ("oai", r"^OAI\d+x"),
    ("xor", r"^XOR2x"),
    ("xnor", r"^XNOR2x"),
    ("buf", r"^BUFx"),
)
OWN_TYPES = ("flop", "gate")
BUFFER_DRIVES = 2


def area(masters, name):
    width, height = masters[name]["size"]
    return width * height


def allowed(name, function, dont_use):
    return function in OWN_TYPES or not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)


# MIX
# The most used master of each function in the placed netlist, and the two most used buffer drives. A group
# holds two cells of each function (one buffer of each drive), so that a patch of two like gates stays in one
# group. The rest of its share of the spare area goes by the netlist's own count of each function, to the
# largest quotient first, while it brings the group nearer its share.
BASE_COUNT = 2


def choose_mix(design, masters, dont_use, group_area):
    usage = Counter(cell["master"] for cell in design.cells.values())
    function_count = Counter()
    mix = []
    for function, pattern in FUNCTIONS:
        candidates = Counter()
        for master, count in usage.items():
            if re.match(pattern, master):
                function_count[function] += count
                if allowed(master, function, dont_use):
                    candidates[master] = count
        wanted = BUFFER_DRIVES if function == "buf" else 1
        chosen = []
        for master, _ in sorted(candidates.items(), key=lambda item: (-item[1], item[0])):
            if master.split("_")[0] not in {other.split("_")[0] for other in chosen}:
                chosen.append(master)
            if len(chosen) == wanted:
                break
        if len(chosen) < wanted:
            raise SpareError(f"the netlist has no {function} cell to copy")
        for master in chosen:
            mix.append([function, master, BASE_COUNT // wanted])

    def held(function):
        return sum(entry[2] for entry in mix if entry[0] == function)

    tie = max((master for master in usage if master.startswith("TIELO")), key=lambda m: (usage[m], m), default=None)
    if tie is None:
        raise SpareError("the netlist has no TIELO cell to copy")
    total = area(masters, tie) + sum(area(masters, master) * count for _, master, count in mix)
    while True:
        best = max(mix, key=lambda entry: (function_count[entry[0]] / (1 + held(entry[0])), usage[entry[1]]))
        added = total + area(masters, best[1])
        if abs(added - group_area) >= abs(total - group_area):
            break
        best[2] += 1
        total = added
    return mix, tie, total, usage


# GRID
# Grid cells of about the pitch over the core. A cell with standard-cell area (outside the SRAMs with their
# keep-outs and the controllers' fence) holds one group, at the free point nearest the centre of its free
# area. Slivers under 5% of a cell are left to the neighbours. Only cells at least half free left the channels
# between the SRAMs without a group, 46 um from the nearest.
def blocked_boxes(design, masters, keepout):
    boxes = list(design.regions)
    for cell in design.cells.values():
        master = masters[cell["master"]]
        if master["class"] == "BLOCK":
            width, height = master["size"]
            if cell["orientation"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((cell["x"] - keepout, cell["y"] - keepout, cell["x"] + width + keepout,
                          cell["y"] + height + keepout))
    return boxes


def grid_points(core, boxes, pitch, least_share, step=1.0):
    x0, y0, x1, y1 = core
    columns = max(1, round((x1 - x0) / pitch))
    rows = max(1, round((y1 - y0) / pitch))
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    points = []
    for row in range(rows):
        for column in range(columns):
            samples = []
            count = 0
            y = y0 + row * height + step / 2
            while y < y0 + (row + 1) * height:
                x = x0 + column * width + step / 2
                while x < x0 + (column + 1) * width:
                    count += 1
                    if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                        samples.append((x, y))
                    x += step
                y += step
            if count == 0 or len(samples) < least_share * count:
                continue
            mean_x = sum(x for x, _ in samples) / len(samples)
            mean_y = sum(y for _, y in samples) / len(samples)
            points.append(min(samples, key=lambda p: (p[0] - mean_x) ** 2 + (p[1] - mean_y) ** 2))
    return points, (columns, rows, width, height)


def free_area(core, boxes, step=0.5):
    x0, y0, x1, y1 = core
    free = 0
    y = y0 + step / 2
    while y < y1:
        x = x0 + step / 2
        while x < x1:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                free += 1
            x += step
        y += step
    return free * step * step


def main():
    parser = argparse.ArgumentParser(description="Spare mix, grid pitch and group count of a placed block.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, after the scan flop swap")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones overriding")
    parser.add_argument("--share", type=float, default=1.5, help="spare area in percent of the placed cell area")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a cell to a group, um")
    parser.add_argument("--spread", type=float, default=3.7,
                        help="allowance for a group's own size and its place off the grid point, um")
    parser.add_argument("--least-share", type=float, default=0.05, help="free share of a grid cell that takes a group")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef(args.platform)
        design = read_def(args.def_file)
        if design.core is None:
            raise SpareError(f"{args.def_file}: no rows")
        cells = [name for name, cell in design.cells.items()
                 if masters[cell["master"]]["class"] == "CORE" and not cell["master"].startswith(PHYSICAL)]
        placed_area = sum(area(masters, design.cells[name]["master"]) for name in cells)

        # A point at the centre of a square grid cell is at most pitch / sqrt(2) from any point of it.
        pitch = round(math.sqrt(2) * (args.reach - args.spread))
        boxes = blocked_boxes(design, masters, float(settings["macro_keepout"]))
        points, (columns, rows, width, height) = grid_points(design.core, boxes, pitch, args.least_share)
        standard_area = free_area(design.core, boxes)
        group_area = args.share / 100 * placed_area / len(points)
        mix, tie, group_total, usage = choose_mix(design, masters, settings["dont_use_cells"], group_area)
    except (SpareError, OSError, KeyError) as error:
        print(f"spare mix: ERROR {error}")
        return 2

    x0, y0, x1, y1 = design.core
    print(f"placed cells {len(cells)}, {placed_area:.1f} um2")
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, standard-cell area {standard_area:.0f} um2 "
          f"outside the SRAMs, their keep-outs and the fence")
    print(f"pitch {pitch} um (reach {args.reach:g} um less {args.spread:g} um, times sqrt 2), grid "
          f"{columns} x {rows} of {width:.2f} x {height:.2f} um, {len(points)} groups "
          f"({standard_area / pitch ** 2:.1f} by area)")
    print(f"group {group_total:.3f} um2 with its tie cell, target {group_area:.3f} um2; spares "
          f"{group_total * len(points):.1f} um2, {100 * group_total * len(points) / placed_area:.2f}% of the placed cells")
    print("function   master                  count  in the netlist")
    for function, master, count in mix:
        print(f"{function:10s} {master:24s} {count:5d}  {usage[master]}")
    print(f"{'tie':10s} {tie:24s} {1:5d}  {usage[tie]}")
    print("\n# For the block's ECO file")
    print(f"set spare_pitch {pitch}")
    print(f"set spare_groups {len(points)}")
    print(f"set spare_tie {tie}")
    print("set spare_mix {")
    for function, master, count in mix:
        print(f"  {function:5s} {master:24s} {count}")
    print("}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
