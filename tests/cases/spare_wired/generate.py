#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from spares import SPARE, SpareError, plain, read_design, read_lef, signal_pins, tie_net  # noqa: E402

# Ways of wiring a spare wrongly. Each picks its victim by name, so a DEF and its netlist get the same edit.
#   flop  a spare flop takes over a data register's functional loads, with its clock still tied
#   buf   a spare buffer stands in for an inverter on the way to an output port, its tie input moved onto the
#         inverter's input, so that the port reads the complement
#   half  one input of a spare NAND moves to the next group's tie net, its output left open
#   tie   a data-path NAND2 input moves onto a group's tie net
#   drop  a whole group is deleted, its tie net with it (layout only)
MODES = ("flop", "buf", "half", "tie", "drop")
CONTROL = re.compile(r"(^|\.)u_(ctrl|rst)_|rst|sync")
NEW_NET = "spare_wired"


def spare_named(design, group, function):
    names = sorted(name for name in design.cells if SPARE.match(name)
                   and int(SPARE.match(name).group(1)) == group and SPARE.match(name).group(2) == function)
    if not names:
        raise SpareError(f"no spare {function} in group {group}")
    return names[0]


def loads(design, masters, net, but=()):
    found = []
    for cell, pin in design.nets.get(net, []):
        if cell == "PIN" or (cell, pin) in but:
            continue
        if pin in signal_pins(masters[design.cells[cell]["master"]], "INPUT"):
            found.append((cell, pin))
    return found


def data_cells(design, pattern):
    return sorted(name for name, cell in design.cells.items()
                  if re.match(pattern, cell["master"]) and not SPARE.match(name) and not CONTROL.search(name))


# The logic between the registers and the output ports, sorted by name. A wrong gate there shows at a port
# whatever state the registers hold.
def output_cone(design, masters):
    drivers = {}
    for name, cell in design.cells.items():
        for pin in signal_pins(masters[cell["master"]], "OUTPUT"):
            if pin in cell["pins"]:
                drivers[cell["pins"][pin]] = name
    pending = [net for net, terms in design.nets.items() if any(cell == "PIN" for cell, _ in terms)]
    seen = set()
    cone = []
    while pending:
        name = drivers.get(pending.pop())
        if name is None or name in seen:
            continue
        seen.add(name)
        master = masters[design.cells[name]["master"]]
        if master["class"] != "CORE" or "CLK" in master["pins"] or SPARE.match(name) or CONTROL.search(name):
            continue
        cone.append(name)
        pending += [design.cells[name]["pins"][pin] for pin in signal_pins(master, "INPUT") if pin in design.cells[name]["pins"]]
    return sorted(cone)


# EDITS
# A list of (cell, pin, net) moves; a net of None leaves the pin open.
def plan(design, masters, mode, group):
    if mode == "flop":
        spare = spare_named(design, group, "flop")
        for register in data_cells(design, r"^SDFH"):
            q_net = design.cells[register]["pins"].get("QN")
            functional = [(cell, pin) for cell, pin in loads(design, masters, q_net) if pin != "SI"]
            if functional:
                moves = [(spare, "D", q_net), (spare, "QN", NEW_NET)]
                moves += [(cell, pin, NEW_NET) for cell, pin in functional]
                return moves, f"{spare} takes the loads of {register}/QN, its clock still on its tie net"
        raise SpareError("no data register with a functional load")

    if mode == "buf":
        spare = spare_named(design, group, "buf")
        for inverter in output_cone(design, masters):
            pins = design.cells[inverter]["pins"]
            if re.match(r"^INVx", design.cells[inverter]["master"]) and pins.get("A") and pins.get("Y"):
                moves = [(spare, "A", pins["A"]), (spare, "Y", pins["Y"]), (inverter, "A", None), (inverter, "Y", None)]
                return moves, f"{spare} stands in for {inverter}"
        raise SpareError("no inverter on the way to an output port")

    nand = None
    for name in data_cells(design, r"^NAND2x"):
        pins = design.cells[name]["pins"]
        if all(pins.get(pin) for pin in ("A", "B", "Y")) and loads(design, masters, pins["Y"]):
            nand = name
            break
    if nand is None:
        raise SpareError("no data-path NAND2 with a load")
    if mode == "tie":
        return [(nand, "A", tie_net(group))], f"{nand}/A on the tie net {tie_net(group)}"
    spare = spare_named(design, group, "nand")
    other = tie_net(group + 1)
    if other not in design.nets:
        raise SpareError(f"no tie net {other}")
    return [(spare, "A", other)], f"{spare}/A on the tie net {other}"


# NETLIST
INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def verilog_name(net):
    return net if re.match(r"^[A-Za-z_][\w$]*$", net) else f"\\{net} "


def edit_verilog(text, moves):
    by_cell = {}
    for cell, pin, net in moves:
        by_cell.setdefault(cell, {})[pin] = net
    done = set()

    def rewrite(match):
        name = plain(match.group(3))
        if name not in by_cell:
            return match.group(0)
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(4) + " ")}
        for pin, net in by_cell[name].items():
            pins[pin] = verilog_name(net) if net else ""
        done.add(name)
        connections = ",\n    ".join(f".{pin}({net.strip()}{' ' if net.startswith(chr(92)) else ''})"
                                     for pin, net in pins.items())
        return f"{match.group(1)}{match.group(2)} {match.group(3).strip()} ({connections});"

    text = INSTANCE.sub(rewrite, text)
    missing = set(by_cell) - done
    if missing:
        raise SpareError(f"instances not found in the netlist: {' '.join(sorted(missing))}")
    if any(net == NEW_NET for _, _, net in moves):
        text = re.sub(r"^(\s*wire\s)", rf"  wire {NEW_NET};\n\1", text, count=1, flags=re.M)
    return text


# LAYOUT
def edit_def(text, moves):
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    raw = {plain(name): name for name in re.findall(r"^\s*- (\S+) ", components, re.M)}
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end]
    moved = {(cell, pin): net for cell, pin, net in moves}
    joining = {}
    for cell, pin, net in moves:
        if net:
            joining.setdefault(net, []).append((cell, pin))

    def rewrite(match):
        net = plain(match.group(1))
        head, tail = match.group(2), ""
        split = re.search(r"\s\+\s", head)
        if split:
            head, tail = head[:split.start()], head[split.start():]
        kept = [term for term in re.findall(r"\( \S+ \S+ \)", head)
                if (plain(term.split()[1]), term.split()[2]) not in moved]
        kept += [f"( {raw[cell]} {pin} )" for cell, pin in joining.pop(net, [])]
        return f"{match.group(0)[:match.start(2) - match.start(0)]} {' '.join(kept)}{tail};"

    body = re.sub(r"^\s*- (\S+)(.*?);", rewrite, body, flags=re.M | re.S)
    count = int(start.group(1))
    for net, terms in joining.items():
        body += f"\n    - {net} {' '.join(f'( {raw[cell]} {pin} )' for cell, pin in terms)} + USE SIGNAL ;"
        count += 1
    return text[:start.start()] + f"NETS {count} ;" + body + text[end:]


def drop_group(text, group):
    pattern = re.compile(rf"^spare_g{group}_")
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.index("\nEND COMPONENTS", start.end())
    kept, dropped = [], 0
    for statement in re.findall(r"\s*- .*?;", text[start.end():end], re.S):
        if pattern.match(plain(statement.split()[1])):
            dropped += 1
        else:
            kept.append(statement)
    if not dropped:
        raise SpareError(f"no group {group}")
    text = text[:start.start()] + f"COMPONENTS {int(start.group(1)) - dropped} ;" + "".join(kept) + text[end:]

    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.index("\nEND NETS", start.end())
    kept, removed = [], 0
    for statement in re.findall(r"\s*- .*?;", text[start.end():end], re.S):
        if plain(statement.split()[1]) == tie_net(group):
            removed += 1
            continue
        kept.append(re.sub(rf"\( spare_g{group}_\S+ \S+ \) ?", "", statement))
    text = text[:start.start()] + f"NETS {int(start.group(1)) - removed} ;" + "".join(kept) + text[end:]
    return text, f"group {group} deleted, {dropped} cells"


def main():
    parser = argparse.ArgumentParser(description="Writes a layout or netlist with a spare cell wired wrongly.")
    parser.add_argument("mode", choices=MODES)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--input", required=True, help="final DEF or netlist")
    parser.add_argument("--top")
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.platform)
        if args.mode == "drop":
            if not args.input.endswith(".def"):
                raise SpareError("a group is deleted from a DEF only")
            with open(args.input) as handle:
                text, summary = drop_group(handle.read(), args.group)
            with open(args.out, "w") as handle:
                handle.write(text)
            print(f"spare wired ({args.mode}): {summary}, into {args.out}")
            return 0
        design = read_design(args.input, args.top)
        moves, summary = plan(design, masters, args.mode, args.group)
        with open(args.input) as handle:
            text = handle.read()
        text = edit_def(text, moves) if args.input.endswith(".def") else edit_verilog(text, moves)
    except (SpareError, OSError, KeyError) as error:
        print(f"spare wired: ERROR {error}")
        return 2
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare wired ({args.mode}): {summary}, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
