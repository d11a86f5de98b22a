#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "merged"]
SIGNOFF_MODES = ["func", "shift", "capture"]
COLUMNS = ["load", "head", "buffers", "slack_ps", "chain_delay_ps", "startpoint", "endpoint", "launch_clock",
           "capture_clock", "launch_pin", "capture_pin", "launch_latency_ps", "capture_latency_ps", "crpr_ps",
           "launch_leaf", "launch_gate", "launch_domain", "capture_leaf", "capture_gate", "capture_domain"]
NUMBERS = ["slack_ps", "chain_delay_ps", "launch_latency_ps", "capture_latency_ps", "crpr_ps"]

LOAD_CLASSES = [("port", "ports"), ("sram", "SRAM input pins"), ("si", "SI only"),
                ("si_logic", "SI and other logic"), ("d", "D pins only (flop D)"), ("logic", "other logic")]
BRANCH_CLASSES = [("port", "port"), ("sram", "SRAM"), ("domains", "two domains"), ("leaf", "same leaf net"),
                  ("gate", "same gate, another leaf"), ("gates", "two gates"),
                  ("gate_free", "gate against free register"), ("free", "free registers, different leaves")]
STAGES = [("placement", "2_place"), ("tree", "3_cts"), ("route", "4_route")]


class BadInput(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the output port bits with the nets that reach them."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BadInput(f"cannot read the netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    output_ports = set()
    port_nets = {}
    statement_pattern = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "endmodule" and statement != "endmodule":
            raise BadInput(f"{path} holds more than one module")
        if keyword in ("module", "endmodule", "input", "inout", "wire"):
            continue
        if keyword == "output":
            match = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if not match:
                raise BadInput(f"cannot parse the netlist line: {statement[:80]}")
            for name in match.group(3).split(","):
                name = unescape(name)
                if match.group(1) is None:
                    output_ports.add(name)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        output_ports.add(f"{name}[{bit}]")
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise BadInput(f"cannot parse the netlist line: {statement[:80]}")
            port_nets.setdefault(unescape(match.group(2)), []).append(unescape(match.group(1)))
            continue
        match = statement_pattern.match(statement)
        if not match:
            raise BadInput(f"cannot parse the netlist line: {statement[:80]}")
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in connection_pattern.findall(body + " "):
            if not net.startswith("{"):
                pins[pin] = unescape(net)
                continue
            # A bus pin takes a concatenation, most significant bit first.
            bits = [unescape(bit) for bit in net[1:-1].split(",")]
            if any(":" in bit or not bit for bit in bits):
                raise BadInput(f"cannot parse the connection of {name}/{pin}: {net[:80]}")
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        if body.strip() and not pins:
            raise BadInput(f"cannot parse the connections of {name}: {body[:80]}")
        instances[name] = (cell, pins)
    for port in output_ports:
        port_nets.setdefault(port, []).append(port)
    return instances, {net: ports for net, ports in port_nets.items() if any(p in output_ports for p in ports)}


def trace_buffers(instances, port_nets):
    """Final loads of each hold buffer and the first buffer of the chain into each final load."""
    buffers = sorted(name for name in instances if name.startswith("hold"))
    if not buffers:
        raise BadInput("the netlist has no hold buffer, so there is nothing to trace")
    loads_on_net = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads_on_net.setdefault(net, []).append((name, pin))
    buffer_set = set(buffers)
    driven_by = {}
    for name in buffers:
        pins = instances[name][1]
        if set(pins) != {"A", "Y"}:
            raise BadInput(f"hold buffer {name} ({instances[name][0]}) has pins {sorted(pins)}, not A and Y")
        driven_by[pins["Y"]] = name

    def head_of(name):
        seen = set()
        while instances[name][1]["A"] in driven_by:
            seen.add(name)
            name = driven_by[instances[name][1]["A"]]
            if name in seen:
                raise BadInput(f"hold buffers form a loop at {name}")
        return name

    final_loads = {}
    heads = {}
    for name in buffers:
        found = set()
        pending = [name]
        visited = {name}
        while pending:
            current = pending.pop()
            net = instances[current][1]["Y"]
            for load, pin in loads_on_net.get(net, []):
                if load == current:
                    continue
                if load in buffer_set and pin == "A":
                    if load in visited:
                        raise BadInput(f"hold buffers form a loop at {load}")
                    visited.add(load)
                    pending.append(load)
                else:
                    found.add(f"{load}/{pin}")
            found.update(port_nets.get(net, []))
        if not found:
            raise BadInput(f"hold buffer {name} reaches no final load")
        final_loads[name] = found
        heads[name] = head_of(name)
    return buffers, final_loads, heads


def load_kind(load, instances):
    if "/" not in load:
        return "port"
    name, pin = load.rsplit("/", 1)
    cell = instances[name][0]
    if cell.startswith("fakeram7_"):
        return "sram"
    if pin == "SI" and cell.startswith("SDF"):
        return "si"
    if pin == "D" and ("DFF" in cell or cell.startswith("SDF")):
        return "d"
    return "logic"


def buffer_load_class(kinds):
    if "port" in kinds:
        return "port"
    if "sram" in kinds:
        return "sram"
    if kinds == {"si"}:
        return "si"
    if "si" in kinds:
        return "si_logic"
    if kinds == {"d"}:
        return "d"
    return "logic"


# MODE FILES
def read_mode(path):
    if not path.is_file():
        raise BadInput(f"missing mode file {path}")
    rows = {}
    with path.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BadInput(f"{path}: the header is not the hold trace's")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BadInput(f"{path} line {number}: cannot parse, {len(fields)} fields where {len(COLUMNS)} belong")
            row = dict(zip(COLUMNS, fields))
            if not row["buffers"].isdigit():
                raise BadInput(f"{path} line {number}: cannot parse buffers '{row['buffers']}'")
            for column in NUMBERS:
                if row[column] == "none":
                    row[column] = None
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise BadInput(f"{path} line {number}: cannot parse {column} '{row[column]}'")
            if row["load"] in rows:
                raise BadInput(f"{path} line {number}: load {row['load']} given twice")
            if (row["slack_ps"] is None) != (row["chain_delay_ps"] is None):
                raise BadInput(f"{path} line {number}: a slack without a chain delay, or the other way round")
            rows[row["load"]] = row
    return rows


def check_mode(mode, rows, loads, heads_of_loads):
    for load in sorted(loads):
        if load not in rows:
            raise BadInput(f"{mode}: load pin {load} is missing from the mode file")
        if rows[load]["head"] != heads_of_loads[load]:
            raise BadInput(f"{mode}: load pin {load} has chain head {rows[load]['head']}, "
                           f"the netlist gives {heads_of_loads[load]}")
    extra = sorted(set(rows) - loads)
    if extra:
        raise BadInput(f"{mode}: {len(extra)} load pins are not hold chain loads in the netlist, first {extra[0]}")


def needed(row):
    return row["slack_ps"] is not None and row["slack_ps"] - row["chain_delay_ps"] < 0.0


def branch_class(row, instances):
    def is_sram(pin):
        return pin != "none" and instances.get(pin.rsplit("/", 1)[0], ("",))[0].startswith("fakeram7_")

    if "/" not in row["startpoint"] or "/" not in row["endpoint"]:
        return "port"
    if is_sram(row["launch_pin"]) or is_sram(row["capture_pin"]):
        return "sram"
    if row["launch_pin"] == "none" or row["capture_pin"] == "none":
        raise BadInput(f"the path to {row['load']} has no launching or capturing clock pin")
    if row["launch_domain"] != row["capture_domain"]:
        return "domains"
    if row["launch_leaf"] == row["capture_leaf"]:
        return "leaf"
    launch_gate, capture_gate = row["launch_gate"], row["capture_gate"]
    if launch_gate != "none" and launch_gate == capture_gate:
        return "gate"
    if launch_gate != "none" and capture_gate != "none":
        return "gates"
    if launch_gate != "none" or capture_gate != "none":
        return "gate_free"
    return "free"


def skew(row):
    if "/" not in row["startpoint"] or "/" not in row["endpoint"]:
        return None
    if row["launch_latency_ps"] is None or row["capture_latency_ps"] is None:
        raise BadInput(f"the path to {row['load']} has no clock latency at its launching or capturing clock pin")
    return row["capture_latency_ps"] - row["launch_latency_ps"]


# STAGES
def stage_counts(folder):
    """Hold buffers reported inserted by each stage's log and the hold* names new in each stage's DEF."""
    results = []
    before = set()
    for stage, stem in STAGES:
        log = folder / f"{stem}.log"
        def_file = folder / f"{stem}.def"
        for path in (log, def_file):
            if not path.is_file():
                raise BadInput(f"missing stage file {path}")
        inserted = re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", log.read_text())
        reported = sum(int(count) for count in inserted)
        names = set()
        in_components = False
        with def_file.open() as lines:
            for line in lines:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    match = re.match(r"\s*- (hold\S*) ", line)
                    if match:
                        names.add(match.group(1))
        if not in_components:
            raise BadInput(f"{def_file} has no COMPONENTS section")
        results.append((stage, stem, reported, len(names - before), len(before - names), names))
        before = names
    return results


# REPORT
def table(title, header, rows, notes=()):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print(title)
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        print("  " + "  ".join(cells))
    for note in notes:
        print(f"  {note}")
    print()


def skew_cells(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{statistics.mean(values):.1f}", f"{max(values):.1f}", f"{min(values):.1f}"]


def report_loads(buffers, final_loads, load_class, all_loads):
    rows = []
    for key, label in LOAD_CLASSES:
        members = [name for name in buffers if load_class[name] == key]
        pins = set().union(*(final_loads[name] for name in members))
        rows.append([label, len(members), len(pins)])
    rows.append(["all", len(buffers), len(all_loads)])
    table("HOLD BUFFERS BY FINAL LOAD", ["final loads", "buffers", "load pins"], rows,
          ["A buffer whose loads mix classes is counted in the first row that matches, in the order of the table.",
           "Chained buffers are followed to the first pin that is not a hold buffer's."])


def report_modes(buffers, final_loads, load_class, modes):
    need = {mode: {name: any(needed(modes[mode][load]) for load in final_loads[name]) for name in buffers}
            for mode in MODES}
    signoff = {name: any(need[mode][name] for mode in SIGNOFF_MODES) for name in buffers}
    untimed = {name: all(modes[mode][load]["slack_ps"] is None for mode in MODES for load in final_loads[name])
               for name in buffers}
    groups = [(f"needed by {mode}", lambda name, mode=mode: need[mode][name]) for mode in SIGNOFF_MODES]
    groups += [("needed by any sign-off mode", lambda name: signoff[name]),
               ("merged constraints only", lambda name: need["merged"][name] and not signoff[name]),
               ("margin only", lambda name: not need["merged"][name] and not signoff[name] and not untimed[name]),
               ("untimed in every mode", lambda name: untimed[name]),
               ("all", lambda name: True)]
    rows = []
    for label, test in groups:
        members = [name for name in buffers if test(name)]
        rows.append([label, len(members)] + [sum(load_class[name] == key for name in members)
                                             for key, _ in LOAD_CLASSES])
    header = ["class", "buffers", "ports", "SRAM", "SI only", "SI+logic", "D only", "logic"]
    table("HOLD BUFFERS BY MODE (FF, SPEF)", header, rows,
          ["A chain is needed by a mode when its worst hold slack at a final load, less the chain's delay into that",
           "load, is below zero. The chain delay is the arrival at the load less the arrival at the first buffer's",
           "input, on the worst hold path to the load. A buffer is needed when any chain through it is.",
           "A buffer needed by several modes is counted in each of their rows. The columns after the first split",
           "each row by the final load classes of the first table."])


def report_branches(buffers, final_loads, modes, all_loads, instances):
    rows = []
    for mode in MODES:
        rows_of_mode = modes[mode]
        wanted = {load for load in all_loads if needed(rows_of_mode[load])}
        if mode == "merged":
            wanted = {load for load in wanted if not any(needed(modes[other][load]) for other in SIGNOFF_MODES)}
        classes = {load: branch_class(rows_of_mode[load], instances) for load in wanted}

        # A buffer takes the class of its load with the least slack without its chain.
        deciding = {}
        for name in buffers:
            candidates = [load for load in final_loads[name] if load in wanted]
            if candidates:
                worst = min(candidates, key=lambda load: rows_of_mode[load]["slack_ps"]
                            - rows_of_mode[load]["chain_delay_ps"])
                deciding[name] = classes[worst]

        for key, label in BRANCH_CLASSES:
            pins = [load for load in wanted if classes[load] == key]
            values = [skew(rows_of_mode[load]) for load in pins if skew(rows_of_mode[load]) is not None]
            rows.append([mode if key == BRANCH_CLASSES[0][0] else "", label,
                         sum(1 for value in deciding.values() if value == key), len(pins)] + skew_cells(values))
    table("HOLD PATHS BY CLOCK BRANCH (FF)", ["mode", "class", "buffers", "paths", "skew mean", "largest", "smallest"],
          rows,
          ["Paths are the worst hold path to each load pin that the mode needs; merged lists only the loads that",
           "no sign-off mode needs. A buffer is counted once per mode, by its load with the least slack without",
           "its chain. First match wins, in the order of the table.",
           "Skew (ps) is the capture clock's late latency at the capturing clock pin (the path end's target clock",
           "delay) less the launch clock's early latency at the launching clock pin (the timer's min clock arrival",
           "of the path's own clock edge there), without pessimism removal. Ports have no skew."])


def report_worst(modes, all_loads, instances, count):
    for mode in MODES:
        rows_of_mode = modes[mode]

        # Loads on logic can share an endpoint, and each endpoint is listed once, by its worst load.
        listed = {}
        timed = [load for load in all_loads if rows_of_mode[load]["slack_ps"] is not None]
        for load in sorted(timed, key=lambda load: rows_of_mode[load]["slack_ps"]):
            listed.setdefault(rows_of_mode[load]["endpoint"], load)

        rows = []
        for load in list(listed.values())[:count]:
            row = rows_of_mode[load]
            value = skew(row)
            rows.append([row["endpoint"], row["startpoint"], f"{row['slack_ps']:.2f}",
                         f"{row['slack_ps'] - row['chain_delay_ps']:.2f}", "-" if value is None else f"{value:.1f}",
                         dict(BRANCH_CLASSES)[branch_class(row, instances)]])
        table(f"WORST HOLD PATHS THROUGH A CHAIN, {mode} (FF)",
              ["endpoint", "startpoint", "slack", "without chain", "skew", "class"], rows)


def report_stages(folder, buffers):
    results = stage_counts(folder)
    rows = [[stage, f"{stem}.log", reported, new, removed] for stage, stem, reported, new, removed, _ in results]
    last_names = results[-1][5]
    rows.append(["final netlist", "", "", len(set(buffers) - last_names), len(last_names - set(buffers))])
    reported = sum(result[2] for result in results)
    table("HOLD BUFFERS BY STAGE", ["stage", "log", "RSZ-0032", "new hold* names", "removed"], rows,
          [f"The final netlist holds {len(buffers)} hold* instances, and the stage logs report {reported} inserted.",
           "New names are those in the stage's DEF and not in the one before it."])


def main():
    parser = argparse.ArgumentParser(description="Classifies the hold buffers of a layout by their final loads, "
                                     "by the modes that need them and by the clock branches of their worst paths.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace-dir", required=True, type=Path, help="folder of the mode files (MODE.tsv)")
    parser.add_argument("--stages", type=Path, help="layout folder with the stage logs and DEF files")
    parser.add_argument("--worst", type=int, default=10, help="worst paths listed for each mode")
    arguments = parser.parse_args()

    instances, port_nets = read_netlist(arguments.netlist)
    buffers, final_loads, heads = trace_buffers(instances, port_nets)
    heads_of_loads = {}
    for name in buffers:
        for load in final_loads[name]:
            if heads_of_loads.setdefault(load, heads[name]) != heads[name]:
                raise BadInput(f"load pin {load} is reached from two chains")
    all_loads = set(heads_of_loads)
    modes = {mode: read_mode(arguments.trace_dir / f"{mode}.tsv") for mode in MODES}
    for mode, rows in modes.items():
        check_mode(mode, rows, all_loads, heads_of_loads)
    load_class = {name: buffer_load_class({load_kind(load, instances) for load in final_loads[name]})
                  for name in buffers}

    print(f"netlist {arguments.netlist}: {len(buffers)} hold buffers, {len(set(heads.values()))} chains, "
          f"{len(all_loads)} final loads")
    print()
    report_loads(buffers, final_loads, load_class, all_loads)
    report_modes(buffers, final_loads, load_class, modes)
    report_branches(buffers, final_loads, modes, all_loads, instances)
    report_worst(modes, all_loads, instances, arguments.worst)
    if arguments.stages:
        report_stages(arguments.stages, buffers)


if __name__ == "__main__":
    try:
        main()
    except BadInput as error:
        print(f"hold_trace: {error}", file=sys.stderr)
        sys.exit(1)
