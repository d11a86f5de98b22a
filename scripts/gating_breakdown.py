#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

NUM_CARRIERS = 3
MIN_GATE_WIDTH = 8
CLOCKS = {"dsp_clk": 1105.92e6, "conv_clk": 491.52e6, "mgmt_clk": 250.0e6}

# Element width of packed arrays and part-selects that sites index, in bits.
PACKED_WIDTH = {
    ("lateen_dsp_regs.sv", "carrier_enable"): 1, ("lateen_dsp_regs.sv", "track_enable"): 1,
    ("lateen_dsp_regs.sv", "preset"): 3, ("lateen_dsp_regs.sv", "track_shift"): 5,
    ("lateen_dsp_regs.sv", "fcw"): 32, ("lateen_dsp_regs.sv", "fcw_write"): 1,
    ("lateen_dsp_regs.sv", "step_limit"): 16, ("lateen_dsp_regs.sv", "fade_limit"): 16,
    ("lateen_dsp_regs.sv", "event_pending"): 8,
    ("lateen_engine.sv", "sample_word"): 36, ("lateen_engine.sv", "end_preset"): 3,
    ("lateen_mgmt.sv", "master_enable"): 1, ("lateen_mgmt.sv", "master_track"): 1,
    ("lateen_mgmt.sv", "master_preset"): 3, ("lateen_mgmt.sv", "master_shift"): 5,
    ("lateen_mgmt.sv", "master_fcw"): 32, ("lateen_mgmt.sv", "master_limit"): 32,
    ("lateen_mgmt.sv", "master_half"): 8, ("lateen_mgmt.sv", "fade_pending"): 8,
    ("lateen_coef_port.sv", "active_half"): 1, ("lateen_band_scanner.sv", "active_map"): 1,
}

# Generate loops inside a module share their coverage points, so counts are divided by the loop count.
GENERATE_COPIES = {("lateen_engine_lane.sv", "g_part"): 2}

UNITS = [
    (r"^g_carrier\[(\d)\]\.u_path\.u_nco\.", "NCO"),
    (r"^g_carrier\[(\d)\]\.u_path\.u_mixer\.", "mixer"),
    (r"^g_carrier\[(\d)\]\.u_path\.(arrival_delay|strobe_held|theta_held)", "mixer"),
    (r"^g_carrier\[(\d)\]\.u_path\.u_decimator\.", "CIC decimator"),
    (r"^g_carrier\[(\d)\]\.u_path\.u_interpolator\.", "CIC interpolator"),
    (r"^g_carrier\[(\d)\]\.u_path\.u_tracking\.", "tracking loop"),
    (r"^g_carrier\[(\d)\]\.u_path\.", "filter output store"),
    (r"^u_engine\.g_coef\[(\d)\]\.u_lane\.", "engine lane"),
    (r"^u_engine\.g_coef\[(\d)\]\.u_(port|blend)\.", "coefficient port and blend"),
    (r"^u_engine\.u_sequencer\.", "engine sequencer"),
    (r"^u_engine\.", "engine sample word and fade ends"),
    (r"^u_rx_front\.", "rx front"),
    (r"^u_tx_back\.", "tx back"),
    (r"^u_scanner\.", "band scanner"),
    (r"^u_mgmt\.", "management unit"),
    (r"^u_rx_(fifo|overflow)\.", "rx FIFO"),
    (r"^u_tx_fifo\.", "tx FIFO"),
    (r"^u_dsp_regs\.", "dsp register bank"),
    (r"^u_arrival\.", "arrival"),
    (r"^u_sum\.", "carrier sum"),
    (r"^u_ctrl_", "clock controllers"),
    (r"^(u_rst_|dsp_rst|conv_rst|mgmt_rst)", "reset synchronizers"),
]


class BreakdownError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")


# COVERAGE
def line_set(text):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_coverage(path):
    points = collections.defaultdict(list)
    for line in read_lines(path):
        match = re.match(r"C '(.*)' (\d+)$", line.strip())
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        instance = re.sub(r"^[^.]+\.dut\.?", "", fields["h"])
        if "[*]" in instance or "*." in instance:
            raise BreakdownError("coverage counts are merged over instances: run the bench with one count per instance")
        key = (os.path.basename(fields["f"]), instance)
        points[key].append({"first": int(fields["l"]), "kind": fields["o"], "lines": line_set(fields.get("S", "")),
                            "count": int(match.group(2))})
    if not points:
        raise BreakdownError(f"{path}: no coverage points")
    return points


# ASSIGNMENT SITES
def split_index(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "[":
            depth += 1
            if depth == 1:
                current = ""
                continue
        elif char == "]":
            depth -= 1
            if depth == 0:
                parts.append(current)
                continue
        current += char
    return parts


def loop_range(start, compare, bound):
    # Bounds on parameters other than NUM_CARRIERS belong to loops without enable-loaded registers.
    values = []
    for text in (start, bound):
        text = text.replace("NUM_CARRIERS", str(NUM_CARRIERS))
        if not re.fullmatch(r"[\d\s+*-]+", text):
            return None
        values.append(eval(text))
    if compare == "<":
        return list(range(values[0], values[1]))
    if compare == ">=":
        return list(range(values[1], values[0] + 1))
    return None


def assignment_sites(path):
    sites = []
    loops = []
    block_line = None
    assignment = re.compile(r"^\s*(?:[\w']+\s*:\s*)?(\w+)((?:\[.*?\])*)\s*<=(?!=)")
    for number, line in enumerate(read_lines(path), 1):
        code = line.split("//")[0]
        indent = len(code) - len(code.lstrip())
        if "always_ff" in code:
            block_line = number
        elif re.match(r"\s*(always_comb|assign|function)\b", code):
            block_line = None
        if loops and code.strip().startswith("end") and indent == loops[-1]["indent"]:
            loops.pop()
        match = re.match(r"\s*for \(int (\w+) = ([^;]+); \w+ ([<>]=?) ([^;]+);", code)
        if match:
            loops.append({"indent": indent, "variable": match.group(1), "line": number,
                          "values": loop_range(match.group(2), match.group(3), match.group(4))})
            continue
        match = assignment.match(code)
        if match and block_line:
            # Brackets are matched by depth, since an index can hold a part-select.
            full = code[match.start(2):code.index("<=")].strip()
            sites.append({"line": number, "block": block_line, "name": match.group(1),
                          "index": split_index(full), "loops": {loop["variable"]: loop for loop in loops}})
    return sites


def selector(site, position):
    if len(site["index"]) <= position:
        return ("all",)
    text = site["index"][position]
    if re.fullmatch(r"\d+", text.strip()):
        return ("const", int(text))
    for variable, loop in site["loops"].items():
        if re.search(rf"\b{variable}\b", text):
            return ("loop", variable, loop["values"], loop["line"]) if loop["values"] else ("all",)
    if re.fullmatch(r"\d+\s*:\s*\d+", text.strip()):
        return ("all",)
    return ("spread", text)


# NETLIST REGISTERS
def register_kind(name):
    match = re.search(r"\$_(S?DFFE?)_", name)
    return match.group(1) if match else "DFF"


def split_register(name, instances):
    base = name.split("$_")[0]
    owner = max((instance for instance in instances if instance == "" or base.startswith(instance + ".")), key=len)
    rest = base[len(owner) + 1:] if owner else base
    generate = re.match(r"(g_\w+)\[\d+\]\.", rest)
    if generate:
        rest = rest[generate.end():]
    match = re.match(r"(\w+)((?:\[\d+\])*)$", rest)
    if not match:
        raise BreakdownError(f"register name not understood: {name}")
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
    return owner, generate.group(1) if generate else None, match.group(1), indices


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            copy = match.group(1) if match.groups() and match.group(1) and match.group(1).isdigit() else None
            return unit, copy
    raise BreakdownError(f"no unit for {name}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in read_lines(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_power(folder):
    power = {}
    try:
        with open(os.path.join(folder, "instances.tsv")) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
    except OSError as error:
        raise BreakdownError(f"instances.tsv: {error.strerror}")
    groups = collections.defaultdict(list)
    for line in read_lines(os.path.join(folder, "clocks.log")):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].append(fields[2])
    return power, groups


def read_netlist(path):
    text = "\n".join(read_lines(path))
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign"):
            continue
        nets = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)}
        cells[name.lstrip("\\").strip()] = (cell, nets)
    return cells


# CLOCK TREE SHARES
def clock_shares(cells, clock_cells, sequential, power):
    loads = collections.defaultdict(list)
    for name, (cell, nets) in cells.items():
        for pin, net in nets.items():
            loads[net].append(name)
    driven = {}
    for name in clock_cells:
        nets = cells[name][1]
        output = nets.get("Y") or nets.get("GCLK")
        driven[name] = [sink for sink in loads[output] if sink != name]
    below = {}

    def sinks_of(name):
        if name not in below:
            found = []
            for sink in driven[name]:
                if sink in driven:
                    found += sinks_of(sink)
                elif sink in sequential:
                    found.append(sink)
            below[name] = found
        return below[name]

    tree = collections.defaultdict(float)
    leaf = collections.defaultdict(float)
    for name in clock_cells:
        total = sum(power[name])
        found = sinks_of(name)
        for sink in found:
            tree[sink] += total / len(found)
        direct = [sink for sink in driven[name] if sink in sequential]
        if direct and len(direct) == len(driven[name]):
            for sink in direct:
                leaf[sink] += total / len(direct)
    return tree, leaf


_index_cache = {}


def flop_indices(registers, owner, generate, signal, width, instances):
    key = (owner, generate, signal)
    if key not in _index_cache:
        found = []
        for name in registers:
            if not name.startswith(f"{owner}." if owner else ""):
                continue
            other_owner, other_generate, other_signal, indices = split_register(name, instances)
            if (other_owner, other_generate, other_signal) != key:
                continue
            if width and len(indices) == 1:
                found.append(divmod(indices[0], width))
            elif len(indices) > 1:
                found.append(tuple(indices[:2]))
            else:
                found.append((0, indices[0] if indices else 0))
        _index_cache[key] = found
    return _index_cache[key]


# BANKS
def build(args):
    points = read_coverage(args.coverage)
    instances = {instance: name for name, instance in points if os.path.exists(os.path.join(args.rtl, name))}
    instances.setdefault("", "lateen_dfe.sv")
    sites = {name: assignment_sites(os.path.join(args.rtl, name)) for name in set(instances.values())}
    power, groups = read_power(args.power)
    activity = read_activity(args.activity)
    cells = read_netlist(args.netlist)
    registers = [name for name in groups["sequential"] if cells[name][0].startswith(("SDFH", "DFFH", "DFFASRH"))]
    sequential = set(groups["sequential"])
    tree, leaf = clock_shares(cells, groups["clock"], sequential, power)

    # Clock pin energy of each register cell, from registers whose D and QN never toggled.
    still = collections.defaultdict(list)
    for name in registers:
        clock = activity.get(name + ".CLK", 0.0) / 2
        if clock and activity.get(name + ".D", 1) == 0 and activity.get(name + ".QN", 1) == 0:
            still[cells[name][0]].append(power[name][0] / clock)
    pin_energy = {cell: statistics.median(values) for cell, values in still.items()}

    # A cell with no still register takes the largest value of its kind (scan or plain) at its Vt.
    def energy_of(cell):
        if cell in pin_energy:
            return pin_energy[cell]
        kind = (cell[:3], cell.rsplit("_", 1)[1])
        similar = [value for other, value in pin_energy.items() if (other[:3], other.rsplit("_", 1)[1]) == kind]
        return max(similar) if similar else max(pin_energy.values())

    gate = power["u_ctrl_dsp.u_func_gate.u_icg"]
    gate_energy = (gate[0] + gate[1]) / CLOCKS["dsp_clk"]

    flops = []
    for name in registers:
        owner, generate, signal, indices = split_register(name, instances)
        module = instances[owner]
        copies = GENERATE_COPIES.get((module, generate), 1)
        clock_rate = activity.get(name + ".CLK", 0.0) / 2
        clock = min(CLOCKS, key=lambda key: abs(CLOCKS[key] - clock_rate))
        width = PACKED_WIDTH.get((module, signal))
        if width and len(indices) == 1:
            element, bit = divmod(indices[0], width)
        else:
            element, bit = (indices + [0, 0])[:2] if len(indices) > 1 else (0, indices[0] if indices else 0)
        count_points = points.get((module, owner), [])
        signature = []
        loads = 0.0
        cycles = None
        for site in sites[module]:
            if site["name"] != signal:
                continue
            block = [point for point in count_points if point["first"] == site["block"] and point["kind"] == "block"]
            if block:
                cycles = block[0]["count"] / copies
            counted = [point for point in count_points if site["line"] in point["lines"]]
            if not counted:
                raise BreakdownError(f"{module}:{site['line']}: no coverage point")
            point = counted[0]

            # A loop with no condition of its own loads every element whenever the branch around it runs.
            plain_loop = None
            if point["kind"] == "block" and any(loop["line"] == point["first"] for loop in site["loops"].values()):
                plain_loop = point["first"]
                point = [other for other in count_points if plain_loop in other["lines"] and other is not point][0]

            qualifier = []
            divisor = copies
            applies = True
            for position, index in ((0, element), (1, bit)):
                kind = selector(site, position)
                if kind[0] == "const":
                    applies &= kind[1] == index
                elif kind[0] == "loop":
                    applies &= index in kind[2]
                    if kind[3] != plain_loop:
                        divisor *= len(kind[2])
                        qualifier.append(index)
                elif kind[0] == "spread":
                    elements = 1 + max(other[position] for other in flop_indices(registers, owner, generate, signal,
                                                                                    width, instances))
                    divisor *= elements
                    qualifier.append(index)
            if not applies:
                continue
            loads += point["count"] / divisor
            signature.append(((point["first"], point["kind"], min(point["lines"])), tuple(qualifier)))
        if cycles is None:
            raise BreakdownError(f"{name}: no assignment found in {module}")
        if cycles == 0:
            raise BreakdownError(f"{name}: its always block never ran, so its counts went to another instance "
                                 "(build the bench with every module inlined)")
        enable = register_kind(name).endswith("E")
        if not enable:
            loads = cycles
        unit, copy = unit_of(name)
        bank = f"{owner}|{generate or ''}|{sorted(set(signature))}" if enable else None
        flops.append({
            "name": name, "cell": cells[name][0], "unit": unit, "copy": copy, "owner": owner, "signal": signal,
            "enable": enable, "bank": bank, "loads": min(loads, cycles), "cycles": cycles, "clock": clock,
            "sequential": sum(power[name]), "pin": energy_of(cells[name][0]) * CLOCKS[clock],
            "leaf": leaf[name], "tree": tree[name],
            "toggles": activity.get(name + ".QN", 0.0) / CLOCKS[clock] * cycles,
        })
    for cell in sorted(pin_energy):
        print(f"clock pin {cell}: {1e15 * pin_energy[cell]:.3f} fJ a cycle, {len(still[cell])} still registers")
    print(f"clock gate: {1e15 * gate_energy:.3f} fJ a cycle")
    return flops, gate_energy, power, groups


# REPORTS
def write_reports(flops, gate_energy, folder):
    os.makedirs(folder, exist_ok=True)
    banks = collections.defaultdict(list)
    for flop in flops:
        if flop["bank"]:
            banks[flop["bank"]].append(flop)

    bank_rows = []
    for key, members in banks.items():
        first = members[0]
        idle = 1.0 - first["loads"] / first["cycles"]
        pin = sum(flop["pin"] for flop in members)
        leaf_share = sum(flop["leaf"] for flop in members)
        gated = len(members) >= MIN_GATE_WIDTH
        gate_cost = gate_energy * CLOCKS[first["clock"]] if gated else 0.0
        signals = sorted({flop["signal"] for flop in members})
        bank_rows.append({
            "unit": first["unit"], "copy": first["copy"] or "", "owner": first["owner"], "signals": " ".join(signals),
            "flops": len(members), "clock": first["clock"], "loads": round(first["loads"], 1),
            "cycles": round(first["cycles"]), "per_1000": round(1000 * first["loads"] / first["cycles"], 2),
            "toggles_per_bit": round(sum(flop["toggles"] for flop in members) / len(members), 1),
            "sequential_uw": round(1e6 * sum(flop["sequential"] for flop in members), 2),
            "pin_uw": round(1e6 * pin, 2), "leaf_uw": round(1e6 * leaf_share, 2),
            "worth_uw": round(1e6 * idle * (pin + leaf_share), 2),
            "gated": gated, "gate_uw": round(1e6 * gate_cost, 2),
            "saving_low_uw": round(1e6 * (idle * pin - gate_cost), 2) if gated else 0.0,
            "saving_uw": round(1e6 * (idle * (pin + leaf_share) - gate_cost), 2) if gated else 0.0,
        })
    bank_rows.sort(key=lambda row: -row["worth_uw"])

    unit_rows = []
    keys = sorted({(flop["unit"], flop["copy"] or "") for flop in flops}, key=lambda key: (unit_order(key[0]), key[1]))
    for unit, copy in keys:
        members = [flop for flop in flops if flop["unit"] == unit and (flop["copy"] or "") == copy]
        unit_banks = [row for row in bank_rows if row["unit"] == unit and row["copy"] == copy]
        unit_rows.append({
            "unit": unit, "copy": copy, "flops": len(members), "enable": sum(flop["enable"] for flop in members),
            "banks": len(unit_banks), "gated_banks": sum(row["gated"] for row in unit_banks),
            "gated_flops": sum(row["flops"] for row in unit_banks if row["gated"]),
            "clock": "/".join(sorted({flop["clock"] for flop in members})),
            "sequential_mw": round(1e3 * sum(flop["sequential"] for flop in members), 4),
            "leaf_mw": round(1e3 * sum(flop["leaf"] for flop in members), 4),
            "tree_mw": round(1e3 * sum(flop["tree"] for flop in members), 4),
            "saving_mw": round(1e-3 * sum(row["saving_uw"] for row in unit_banks), 4),
            "saving_low_mw": round(1e-3 * sum(row["saving_low_uw"] for row in unit_banks), 4),
        })

    for name, rows in (("banks.csv", bank_rows), ("units.csv", unit_rows)):
        with open(os.path.join(folder, name), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    return bank_rows, unit_rows


def unit_order(unit):
    names = [name for _, name in UNITS]
    return names.index(unit)


def main():
    parser = argparse.ArgumentParser(description="Registers, enable banks, load rates and clock power by unit.")
    parser.add_argument("--coverage", required=True, help="line coverage of the RTL bench, one count per instance")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--power", required=True, help="sign-off power folder with instances.tsv and clocks.log")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off power run")
    parser.add_argument("--netlist", required=True, help="final routed netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        flops, gate_energy, power, groups = build(args)
    except BreakdownError as error:
        print(f"ERROR {error}")
        return 2
    bank_rows, unit_rows = write_reports(flops, gate_energy, args.out)

    # A register that toggles more often than its bank loads points at a wrong site or count.
    wrong = [flop for flop in flops if flop["enable"] and flop["toggles"] > flop["loads"] * 1.02 + 2]
    for flop in wrong[:20]:
        print(f"CHECK {flop['name']}: {flop['toggles']:.0f} toggles, {flop['loads']:.0f} loads")

    sequential = 1e3 * sum(flop["sequential"] for flop in flops)
    clock = 1e3 * sum(sum(power[name]) for name in groups["clock"])
    gated = [row for row in bank_rows if row["gated"]]
    print(f"registers {len(flops)}, on an enable {sum(flop['enable'] for flop in flops)}, "
          f"banks {len(bank_rows)}, gated {len(gated)} banks of {sum(row['flops'] for row in gated)} registers")
    print(f"sequential {sequential:.3f} mW, clock {clock:.3f} mW, leaf share {1e3 * sum(f['leaf'] for f in flops):.3f} mW")
    print(f"saving {1e-3 * sum(row['saving_uw'] for row in gated):.3f} mW "
          f"(clock pins alone {1e-3 * sum(row['saving_low_uw'] for row in gated):.3f} mW), "
          f"gates {1e-3 * sum(row['gate_uw'] for row in gated):.3f} mW")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
