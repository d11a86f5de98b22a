#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

from spares import SpareError, free_spares, plain, read_def as read_spare_design, read_lef

PIN_SIDE_LIMIT = 0.25           # share of an edge that counts as the south-west corner
UTILIZATION_TOLERANCE = 0.005    # half a point either side of the starting utilization
SYNC_FIRST_STAGE = re.compile(r"sync.*stage[^0-9]*0([^0-9]|$)")
REPEATERS = ("BUF", "INV", "CKINV", "HB")          # cells that repair may put on a chain link


class CheckError(Exception):
    pass


# SETTINGS
# A later file overrides an earlier one, so the block's setup comes after the shared settings.
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split(";#")[0].strip()
                match = re.match(r"set\s+(\w+)\s+(.*)$", line)
                if match:
                    value = match.group(2).strip()
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1].split()
                    elif value.startswith('"') and value.endswith('"'):
                        value = value[1:-1]
                    settings[match.group(1)] = value
    return settings


# A released instance name behind the block's prefix. A DEF may divide levels by a dot, an escaped dot or
# a slash, as in flow/names.tcl.
def released_name(prefix, pattern):
    levels = [re.escape(level) for level in prefix.split(".")]
    return re.compile("^" + r"\\?[./]".join(levels) + pattern)


# LEF
def read_lef_masters(platform):
    masters = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
    if not files:
        raise CheckError(f"no LEF files under {platform}")
    for path in files:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][match.group(1)] = {"master": match.group(2), "location": location}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        design["pins"][match.group(1)] = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = match.group(2)
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1) if section else ""):
        design["blockages"].append(tuple(int(v) / scale for v in match.groups()))

    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or rows")
    return design


def core_box(design):
    rows = design["rows"]
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)


def macro_box(component, masters):
    x, y, orientation = component["location"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


# UTILIZATION AND OUTLINE
def start_utilization(design, masters):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("TAPCELL"):
            continue
        # Scan flops came in after sizing, so each counts as the plain flop it replaced.
        master = re.sub(r"^SDFHx(\d+)", r"DFFHQNx\1", master)
        if master not in masters:
            master = component["master"]
        if master not in masters:
            raise CheckError(f"master {master} not in the LEF")
        width, height = masters[master]["size"]
        area += width * height
    return area / ((x1 - x0) * (y1 - y0))


def check_outline(report, design, masters, settings):
    x0, y0, x1, y1 = core_box(design)
    utilization = start_utilization(design, masters)
    target = float(settings["start_utilization"])
    report.check("start utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.4f} against {target:.3f}, core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    width, height = (float(value) for value in settings["core_size"])
    report.check("outline", abs(x1 - x0 - width) < 0.001 and abs(y1 - y0 - height) < 0.001,
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um against {width:.2f} x {height:.2f}")


# METAL REVISION PAIRS
# Each bit's TIEHI and TIELO stand side by side, so that a metal edit moves the bit over a few microns.
REVISION_CELL = re.compile(r"u_metal_rev\\?[./]g_bit\\?\[(\d)\\?\]\\?[./]u_tie_(high|low)$")
PAIR_REACH = 3.0


def check_revision_pairs(report, design):
    pairs = {}
    for name, component in design["components"].items():
        match = REVISION_CELL.search(name)
        if match and component["location"]:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = component["location"][:2]
    complete = {bit: pair for bit, pair in pairs.items() if len(pair) == 2}
    apart = {bit: abs(pair["high"][0] - pair["low"][0]) + abs(pair["high"][1] - pair["low"][1])
             for bit, pair in complete.items()}
    worst = max(apart.values(), default=0.0)
    report.check("revision pairs", len(complete) == 8 and worst <= PAIR_REACH,
                 f"{len(complete)} of 8 pairs placed, at most {worst:.2f} um apart")


# MACROS
def check_macros(report, design, masters, settings):
    core = core_box(design)
    keepout = float(settings["macro_keepout"])
    strip = float(settings["south_strip_height"])
    report.check("keep-out setting", keepout <= 2.0, f"{keepout} um")

    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeram")}
    boxes = {name: macro_box(c, masters) for name, c in macros.items()}
    dlines = sorted((n for n, c in macros.items() if c["master"] == "fakeram7_64x256"), key=lambda n: boxes[n][0])
    words = [n for n, c in macros.items() if c["master"] == "fakeram7_256x32"]
    pmap = [n for n in words if "pmap" in n]
    coefs = sorted((n for n in words if "pmap" not in n), key=lambda n: boxes[n][0])
    report.check("macro count", len(dlines) == 2 and len(pmap) == 1 and 3 <= len(coefs) <= 5,
                 f"{len(dlines)} delay lines, {len(coefs)} coefficient, {len(pmap)} power map")

    upright = [n for n, c in macros.items() if c["location"][2] not in ("N", "FN", "S", "FS")]
    report.check("macros upright", not upright, " ".join(upright) or "all N or FN")

    low = [n for n, b in boxes.items() if b[1] < core[1] + strip + keepout - 0.01]
    report.check("south strip free", not low, " ".join(low) or f"no macro below {core[1] + strip:.1f} um")

    # In N the pins lie on the west edge, in FN on the east edge.
    def facing(left, right):
        return macros[left]["location"][2] == "FN" and macros[right]["location"][2] == "N"

    if len(dlines) == 2:
        channel = boxes[dlines[1]][0] - boxes[dlines[0]][2]
        wanted = float(settings["dline_channel"])
        report.check("delay lines face", facing(*dlines) and abs(channel - wanted) <= 5.0,
                     f"{macros[dlines[0]]['location'][2]} | {channel:.1f} um | {macros[dlines[1]]['location'][2]}")
        north = all(core[3] - boxes[n][3] < 0.5 for n in dlines)
        report.check("delay lines north-west", north and boxes[dlines[0]][0] - core[0] < 0.5,
                     f"top gap {core[3] - boxes[dlines[0]][3]:.2f} um")
    pairs = [coefs[i:i + 2] for i in range(0, len(coefs) - 1, 2)]
    bad_pairs = [p for p in pairs if not facing(*p)]
    report.check("coefficient pairs face", not bad_pairs,
                 " ".join("/".join(p) for p in bad_pairs) or f"{len(pairs)} pairs")
    for name in pmap:
        box = boxes[name]
        room = box[0] - core[0] if macros[name]["location"][2] == "N" else core[2] - box[2]
        report.check("power map pins", room > 20.0, f"{room:.1f} um of core in front of its pins")

    # Only the sites that the carriers fill are laid out, so no SRAM-sized blockage stands empty.
    word_w, word_h = masters["fakeram7_256x32"]["size"]
    empty = [b for b in design["blockages"] if b[2] - b[0] >= word_w and b[3] - b[1] >= word_h]
    dline_floor = min((boxes[n][1] for n in dlines), default=core[3])
    high = [n for n in coefs if boxes[n][3] > dline_floor + 0.01]
    report.check("coefficient column", not empty and not high,
                 f"{len(coefs)} SRAMs under the delay lines, {len(high)} above them, {len(empty)} empty sites")

    # Rows level with a macro must reach within the keep-out of each side that has rows beside it.
    worst = 0.0
    row_height = 0.27
    for name, box in boxes.items():
        for x, y, x_end in design["rows"]:
            if y < box[1] - 0.01 or y + row_height > box[3] + 0.01:
                continue
            if x_end <= box[0] + 0.01 and box[0] - x_end < 10.0:
                worst = max(worst, box[0] - x_end)
            if x >= box[2] - 0.01 and x - box[2] < 10.0:
                worst = max(worst, x - box[2])
    report.check("keep-outs", worst <= 2.0 + 0.06, f"widest gap between a macro and its rows {worst:.2f} um")


# PINS
def check_pins(report, design, settings):
    die = design["die"]
    core = core_box(design)
    width, height = die[2] - die[0], die[3] - die[1]
    span = [float(v) for v in settings["mgmt_pin_span"]]
    mgmt_x0 = core[0] + span[0] * (core[2] - core[0])
    mgmt_x1 = core[0] + span[1] * (core[2] - core[0])
    half = (core[1] + core[3]) / 2
    wrong = []
    for name, place in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            wrong.append(f"{name}(unplaced)")
            continue
        x, y = place
        east = abs(x - die[2]) < 0.5
        north = abs(y - die[3]) < 0.5
        south = abs(y - die[1]) < 0.5
        west = abs(x - die[0]) < 0.5
        if name.startswith("conv_in_"):
            good = east and y < half
        elif name.startswith("conv_out_"):
            good = east and y >= half
        elif name.startswith(("mgmt_in_", "mgmt_out_")):
            good = north and mgmt_x0 - 0.5 <= x <= mgmt_x1 + 0.5
        else:
            good = (south and x < die[0] + PIN_SIDE_LIMIT * width) or (west and y < die[1] + PIN_SIDE_LIMIT * height)
        if not good:
            wrong.append(name)
    report.check("pin sides", not wrong, " ".join(wrong[:8]) or f"{len(design['pins']) - 2} signal pins")


# SCAN CHAINS
def check_chains(report, design, masters, settings, free):
    components = design["components"]
    pin_net = {}
    loads = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
        loads[net] = terms

    def is_output(component, pin):
        master = components.get(component, {}).get("master", "")
        return pin in masters.get(master, {}).get("outputs", ())

    def driver(net):
        for component, pin in loads.get(net, []):
            if component != "PIN" and is_output(component, pin):
                return component
        return None

    controller = released_name(settings.get("instance_prefix", ""), r"u_ctrl_(dsp|conv|mgmt)\\?[./]")

    def domain(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(16):
            source = driver(net) if net else None
            if source is None:
                return None
            match = controller.match(source)
            if match:
                return match.group(1)
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
        return None

    # Buffers and inverter pairs that repair put on a link are followed through.
    def next_flops(net, seen=0):
        found = []
        for component, pin in loads.get(net, []):
            master = components.get(component, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                found.append(component)
            elif pin == "A" and master.startswith(REPEATERS) and seen < 8:
                found += next_flops(pin_net.get((component, "Y")), seen + 1)
        return found

    def reaches_port(net, port, seen=0):
        for component, pin in loads.get(net, []):
            if component == "PIN" and pin == port:
                return True
            master = components.get(component, {}).get("master", "")
            if pin == "A" and master.startswith(REPEATERS) and seen < 8:
                if reaches_port(pin_net.get((component, "Y")), port, seen + 1):
                    return True
        return False

    wanted = dict(zip(settings["scan_chains"][0::2], (int(v) for v in settings["scan_chains"][1::2])))
    counted = {}
    problems = []
    stitched = 0
    chain = 0
    while True:
        port_in = f"test_si\\[{chain}\\]" if f"test_si\\[{chain}\\]" in design["pins"] else f"test_si[{chain}]"
        if port_in not in design["pins"]:
            break
        port_out = port_in.replace("test_si", "test_so")
        flops = next_flops(pin_net.get(("PIN", port_in)))
        members = []
        while len(flops) == 1 and len(members) <= len(components):
            members.append(flops[0])
            flops = next_flops(pin_net.get((flops[0], "QN")))
        if flops:
            problems.append(f"chain {chain} forks")
        if not members or not reaches_port(pin_net.get((members[-1], "QN")), port_out):
            problems.append(f"chain {chain} does not reach {port_out}")
        domains = {domain(flop) for flop in members}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {chain} domains {sorted(str(d) for d in domains)}")
        else:
            name = domains.pop()
            counted[name] = counted.get(name, 0) + 1
            if SYNC_FIRST_STAGE.search(members[-1]):
                problems.append(f"chain {chain} ends on {members[-1]}")
        stitched += len(members)
        chain += 1
    # A free spare flop stays off every chain. A spare flop in use is logic, and must be stitched.
    spares = sum(1 for name, c in components.items() if c["master"].startswith("SDFH") and plain(name) in free)
    scan_flops = sum(1 for c in components.values() if c["master"].startswith("SDFH")) - spares
    report.check("scan chains", not problems and counted == wanted,
                 "; ".join(problems) or f"{chain} chains {counted}, {stitched} of {scan_flops} scan flops")
    report.check("every scan flop stitched", stitched == scan_flops and scan_flops > 0,
                 f"{stitched} of {scan_flops}" + (f", {spares} free spare flops aside" if spares else ""))


# ROUTING LAYERS
def check_layers(report, design, settings):
    def top(layers):
        low, high = layers.split("-")
        return int(low[1:]), int(high[1:])

    signal = top(settings["signal_layers"])
    clock = top(settings["clock_layers"])
    report.check("routing layers", signal[0] >= 1 and signal[1] <= 7 and clock[1] <= 7,
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}")
    high = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > 7)
    report.check("no signal wire above M7", not high, " ".join(high) or "none")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones overriding")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters = read_lef_masters(args.platform)
        floorplan = read_def(args.floorplan)
        placed = floorplan if args.placed == args.floorplan else read_def(args.placed)
        check_outline(report, floorplan, masters, settings)
        check_macros(report, placed, masters, settings)
        check_pins(report, placed, settings)
        free = set(free_spares(read_spare_design(args.placed), read_lef(args.platform)))
        check_chains(report, placed, masters, settings, free)
        check_layers(report, placed, settings)
        check_revision_pairs(report, placed)
    except (CheckError, SpareError, KeyError, OSError, ValueError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{report.failures} checks failed" if report.failures else "floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
