#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# The sign-off deck cuts the die into windows of nominal size 10 um: the count on each axis is the die's
# size over 10 um rounded up, and the windows share the die equally (9.6975 x 9.8775 um on lateen_dfe).
WINDOW_NOMINAL_UM = 10.0

# Each window's GDS holds every via that touches the window grown by 0.6 um, whole cells and whole wires that
# reach into it, and the die's boundary shape. Its bounding box is therefore the die, never the window, and
# only the vias place it.
HALO_UM = 0.6
PLACE_TOLERANCE_UM = 0.005

BOUNDARY_LAYER = (235, 0)
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]

# Wires are taken from their centre lines. Grow them by this much to cover half the widest routing width
# and the via enclosures, so that a wire on a window edge counts in both windows.
WIRE_REACH_UM = 0.1

NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN",
                  "ESTCAP", "XTALK", "FIXEDBUMP", "FREQUENCY", "VPIN", "SUBNET", "SYNTHESIZED"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NOTE_PATTERN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class InputError(Exception):
    pass


# NETS FILE

def read_net_names(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise InputError(f"{path} names no net")
    return names


# DEF ROUTING

def net_statements(path, wanted):
    units = None
    die = None
    found = {}
    in_nets = False
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            ends = line.rstrip().endswith(";")
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "NETS":
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if current is None and words[0] == "-":
                name = words[1]
                if name in wanted:
                    current = (name, number, [])
                    found[name] = current
                    words = words[2:]
                else:
                    current = None if ends else False
                    continue
            if current is False:
                if ends:
                    current = None
                continue
            if current is None:
                continue
            current[2].extend(words)
            if ends:
                current = None
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_nets:
        raise InputError(f"{path}: no NETS section")
    if die is None or len(die) != 4:
        raise InputError(f"{path}: no readable DIEAREA with two corners")
    return units, [value / units for value in die], found


def parse_point(tokens, index, last, name):
    if tokens[index] != "(":
        raise InputError(f"net {name}: expected '(' at '{' '.join(tokens[index:index + 6])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"net {name}: cannot read point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise InputError(f"net {name}: '*' with no point before it")
            point.append(last[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise InputError(f"net {name}: cannot read coordinate '{value}'")
    return tuple(point), end + 1


def net_shapes(name, tokens, units):
    shapes = []
    index = 0
    routed = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            index = tokens.index(")", index) + 1
            continue
        if token == ";":
            break
        if token != "+":
            raise InputError(f"net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
        keyword = tokens[index + 1]
        if keyword in NET_ATTRIBUTES:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
            continue
        if keyword not in ROUTING_KEYWORDS:
            raise InputError(f"net {name}: unknown net attribute '+ {keyword}'")
        routed = True
        index += 2
        while True:
            index = read_path(name, tokens, index, shapes)
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            break
    if not routed or not shapes:
        raise InputError(f"net {name} has no routed wires or vias in the DEF")
    scale = 1.0 / units
    return [tuple(value * scale for value in box) for box in shapes]


def read_path(name, tokens, index, shapes):
    index += 1
    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if tokens[index] == "TAPER" else 2
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
        token = tokens[index]
        if token == "(":
            point, index = parse_point(tokens, index, last, name)
            if last is None:
                shapes.append((point[0], point[1], point[0], point[1]))
            else:
                shapes.append((min(last[0], point[0]), min(last[1], point[1]),
                               max(last[0], point[0]), max(last[1], point[1])))
            last = point
        elif token == "MASK":
            index += 2
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise InputError(f"net {name}: cannot read '{' '.join(tokens[index:index + 7])}'")
            try:
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
            except ValueError:
                raise InputError(f"net {name}: cannot read '{' '.join(tokens[index:index + 7])}'")
            shapes.append((last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]))
            index += 7
        elif token == "VIRTUAL":
            point, index = parse_point(tokens, index + 1, last, name)
            last = point
        elif re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", token) and last is not None:
            # a via name, with an optional orientation after it
            shapes.append((last[0], last[1], last[0], last[1]))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise InputError(f"net {name}: cannot read '{' '.join(tokens[index:index + 6])}'")
    if last is None:
        raise InputError(f"net {name}: a routing path with no point")
    return index


# WINDOW PLACEMENT

def load_options():
    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    for number, (layer, datatype) in enumerate([BOUNDARY_LAYER] + VIA_LAYERS):
        options.layer_map.map(kdb.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    return options


def window_extent(path, options):
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]

    boundary = layout.find_layer(*BOUNDARY_LAYER)
    if boundary is None or top.shapes(boundary).is_empty():
        raise InputError(f"{path}: no die boundary on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    die = kdb.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu)

    # Each via touches the grown window, so the window reaches left of the leftmost right edge of all vias,
    # and right of the rightmost left edge, and likewise in y.
    reach = [math.inf, math.inf, -math.inf, -math.inf]
    count = 0
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.each_shape(index):
            box = shape.dbbox()
            reach = [min(reach[0], box.right), min(reach[1], box.top),
                     max(reach[2], box.left), max(reach[3], box.bottom)]
            count += 1
    if count == 0:
        raise InputError(f"{path}: no vias, so the window cannot be placed")
    return (die.left, die.bottom, die.right, die.top), reach, count


def grid_of(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = math.ceil(width / WINDOW_NOMINAL_UM - 1e-9)
    rows = math.ceil(height / WINDOW_NOMINAL_UM - 1e-9)
    return columns, rows, width / columns, height / rows


def place_on_axis(near_edge, far_edge, origin, pitch, count):
    # Every via must touch the window grown by the halo. Two neighbouring windows both allow this only when
    # all vias touch the 1.2 um band where their halos overlap, and then the place is ambiguous.
    fits = []
    for index in range(count):
        start = origin + index * pitch - HALO_UM - PLACE_TOLERANCE_UM
        end = origin + (index + 1) * pitch + HALO_UM + PLACE_TOLERANCE_UM
        if near_edge >= start and far_edge <= end:
            fits.append(index)
    return fits


def read_draw(label, folder, options):
    if not os.path.isdir(folder):
        raise InputError(f"draw {label}: no folder {folder}")
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    names = {}
    for path in paths:
        match = re.fullmatch(r"window(\d+)\.gds", os.path.basename(path))
        if match:
            names[int(match.group(1))] = path
    if not names:
        raise InputError(f"draw {label}: no window GDS in {folder}")

    die = None
    grid = None
    windows = {}
    for number in sorted(names):
        path = names[number]
        window_die, vias, count = window_extent(path, options)
        if die is None:
            die = window_die
            grid = grid_of(die)
        elif any(abs(a - b) > 1e-6 for a, b in zip(die, window_die)):
            raise InputError(f"draw {label}: window{number}.gds has another die {window_die}")
        columns, rows, pitch_x, pitch_y = grid
        fit_x = place_on_axis(vias[0], vias[2], die[0], pitch_x, columns)
        fit_y = place_on_axis(vias[1], vias[3], die[1], pitch_y, rows)
        if len(fit_x) != 1 or len(fit_y) != 1:
            raise InputError(f"draw {label}: cannot place window{number} from its {count} vias "
                             f"(reach {vias[0]:.3f} {vias[1]:.3f} {vias[2]:.3f} {vias[3]:.3f} um, "
                             f"fits columns {fit_x} rows {fit_y})")
        cell = (fit_x[0], fit_y[0])
        if cell in windows:
            raise InputError(f"draw {label}: window{number} and window{windows[cell]['number']} "
                             f"both lie at column {cell[0]} row {cell[1]}")
        windows[cell] = {"number": number, "finished": deck_finished(folder, number)}

    notes = report_note(folder)
    if notes is not None:
        checked, total = notes
        if checked != len(windows) or total != grid[0] * grid[1]:
            raise InputError(f"draw {label}: report.json says {checked} of {total} windows, "
                             f"the folder holds {len(windows)} of a {grid[0]} x {grid[1]} grid")
    return {"label": label, "folder": folder, "die": die, "grid": grid, "windows": windows, "note": notes}


def deck_finished(folder, number):
    log = os.path.join(folder, f"window{number}.log")
    database = os.path.join(folder, f"window{number}.lyrdb")
    if not os.path.isfile(log) or not os.path.isfile(database):
        return False
    with open(log, errors="replace") as handle:
        return "DECK FINISHED" in handle.read()


def report_note(folder):
    path = os.path.join(folder, os.pardir, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    for note in report.get("checks", {}).get("drc", {}).get("notes", []):
        match = NOTE_PATTERN.search(note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise InputError(f"{path}: no note on the windows the deck ran on")


# COVERAGE

def touched_windows(shapes_by_net, die, grid):
    columns, rows, pitch_x, pitch_y = grid
    touched = {}
    for name, shapes in shapes_by_net.items():
        for left, bottom, right, top in shapes:
            left -= WIRE_REACH_UM
            bottom -= WIRE_REACH_UM
            right += WIRE_REACH_UM
            top += WIRE_REACH_UM
            if right < die[0] or left > die[2] or top < die[1] or bottom > die[3]:
                raise InputError(f"net {name}: a shape at {left:.3f} {bottom:.3f} lies off the die")
            first_x = max(0, int((left - die[0]) // pitch_x))
            last_x = min(columns - 1, int((right - die[0]) // pitch_x))
            first_y = max(0, int((bottom - die[1]) // pitch_y))
            last_y = min(rows - 1, int((top - die[1]) // pitch_y))
            for column in range(first_x, last_x + 1):
                for row in range(first_y, last_y + 1):
                    touched.setdefault((column, row), set()).add(name)
    return touched


def main():
    parser = argparse.ArgumentParser(description="DRC windows that hold the rerouted nets of a metal-only ECO")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="LABEL=DRC_FOLDER")
    args = parser.parse_args()

    try:
        draws = []
        for item in args.draw:
            label, separator, folder = item.partition("=")
            if not separator or not label or not folder:
                raise InputError(f"--draw '{item}' is not LABEL=DRC_FOLDER")
            if any(known == label for known, _ in draws):
                raise InputError(f"draw label {label} given twice")
            draws.append((label, folder))

        names = read_net_names(args.nets)
        units, def_die, statements = net_statements(args.def_path, set(names))
        missing = [name for name in names if name not in statements]
        if missing:
            raise InputError(f"{args.def_path}: no net {', '.join(missing)}")
        shapes_by_net = {name: net_shapes(name, statements[name][2], units) for name in names}

        options = load_options()
        read = [read_draw(label, folder, options) for label, folder in draws]
        for draw in read:
            if any(abs(a - b) > 1e-6 for a, b in zip(draw["die"], def_die)):
                raise InputError(f"draw {draw['label']}: die {draw['die']} differs from the DEF's {def_die}")
    except InputError as error:
        print(f"drc_windows: error: {error}")
        return 2

    grid = read[0]["grid"]
    columns, rows, pitch_x, pitch_y = grid
    touched = touched_windows(shapes_by_net, def_die, grid)

    # DRAWS
    print(f"die {def_die[2] - def_die[0]:.3f} x {def_die[3] - def_die[1]:.3f} um, windows {columns} x {rows} "
          f"of {pitch_x:.4f} x {pitch_y:.4f} um, halo {HALO_UM} um")
    print()
    print(f"{'draw':<12} {'windows':>7} {'finished':>8} {'touched':>7}  folder")
    for draw in read:
        finished = sum(1 for window in draw["windows"].values() if window["finished"])
        hits = sum(1 for cell in touched if draw["windows"].get(cell, {}).get("finished"))
        print(f"{draw['label']:<12} {len(draw['windows']):>7} {finished:>8} {hits:>7}  {draw['folder']}")
        if draw["note"] is None:
            print(f"{'':<12} no report.json beside the folder, so the window count was not cross-checked")
    print()

    # TOUCHED WINDOWS
    print(f"{'window':<8} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}  {'checked by':<32} nets")
    unchecked = []
    for cell in sorted(touched, key=lambda cell: (cell[1], cell[0])):
        column, row = cell
        by = []
        for draw in read:
            window = draw["windows"].get(cell)
            if window is None:
                continue
            tag = f"{draw['label']}:window{window['number']}"
            by.append(tag if window["finished"] else tag + "(unfinished)")
        if not any(draw["windows"].get(cell, {}).get("finished") for draw in read):
            unchecked.append(cell)
        name = f"c{column:02d}r{row:02d}"
        box = (def_die[0] + column * pitch_x, def_die[1] + row * pitch_y,
               def_die[0] + (column + 1) * pitch_x, def_die[1] + (row + 1) * pitch_y)
        print(f"{name:<8} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}  "
              f"{' '.join(by) or '-':<32} {' '.join(sorted(touched[cell]))}")
    print()

    checked = len(touched) - len(unchecked)
    print(f"nets {len(names)}, touched windows {len(touched)}, checked {checked}, unchecked {len(unchecked)}, "
          f"draws {len(read)}")
    if unchecked:
        print("unchecked: " + " ".join(f"c{column:02d}r{row:02d}" for column, row in unchecked))
        return 1
    return 0


if __name__ == "__main__":
    # A fault of the script itself must not read as "some windows unchecked".
    try:
        sys.exit(main())
    except Exception as error:
        print(f"drc_windows: error: {type(error).__name__}: {error}")
        sys.exit(2)
