#!/usr/bin/env python3
import argparse
import glob
import re
import sys
from collections import defaultdict, deque

BITS = 8
TIE_CELL = "u_mgmt.u_metal_rev.g_bit[{bit}].u_tie_{side}"

# A read word enters the response buffer at its top two halves (buffer[31:30], 16 bits each), so ID bit
# 8 + i is captured by buffer[30][8 + i], flat bit 488 + i.
CAPTURE_REGISTER = "u_mgmt.buffer[{index}]"
CAPTURE_FIRST = 30 * 16 + 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    # A macro's bus pin is written bit by bit, and the netlist connects it whole.
                    directions[macro][pin] = words[1].rstrip(";").upper()
                    directions[macro].setdefault(pin.split("[")[0], directions[macro][pin])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def plain(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens):
    """Bits of a connection: a name, a bit, a range or a concatenation. Constants give None."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.match(r"\d", token):
            bits.append(None)
            position += 1
            continue
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            end = tokens.index("]", position)
            index = tokens[position + 1:end]
            position = end + 1
            if ":" in index:
                high, low = int(index[0]), int(index[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{value}]" for value in range(high, low + step, step))
            else:
                bits.append(f"{name}[{index[0]}]")
        else:
            bits.append(name)
    return bits


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {top}")

    instances = {}
    aliases = []
    for statement in match.group(1).split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            aliases.extend(zip(expand(tokens[1:equal]), expand(tokens[equal + 1:])))
            continue
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth, end = 0, position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = expand(tokens[position + 3:end])
                position = end + 1
            else:
                position += 1
        instances[name] = (cell, pins)
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            if left and right:
                self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def check(args):
    directions = read_directions(args.lef)
    instances, aliases = read_netlist(args.netlist, args.top)
    nets = Nets(aliases)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    sequential = set()
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise CheckError(f"no LEF view of {cell} ({name})")
        if "CLK" in directions[cell] or "clk" in directions[cell]:
            sequential.add(name)
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise CheckError(f"{cell} has no pin {pin} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                net = nets.find(bit)
                if direction == "OUTPUT":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))

    def output_net(name):
        cell, pins = instances[name]
        outputs = [bits[0] for pin, bits in pins.items() if directions[cell][pin] == "OUTPUT" and bits and bits[0]]
        return nets.find(outputs[0]) if outputs else None

    def fanout(start):
        """Sequential pins that a net reaches through combinational cells, and the cells passed."""
        ends, passed = [], set()
        queue, seen = deque([start]), {start}
        while queue:
            for name, pin in loads[queue.popleft()]:
                if name in sequential:
                    ends.append((name, pin))
                    continue
                if name in passed:
                    continue
                passed.add(name)
                cell, pins = instances[name]
                for out_pin, bits in pins.items():
                    if directions[cell][out_pin] == "OUTPUT":
                        for bit in bits:
                            if bit and nets.find(bit) not in seen:
                                seen.add(nets.find(bit))
                                queue.append(nets.find(bit))
        return ends, passed

    faults = []
    revision = 0
    print(f"{'bit':<4}{'net':<36}{'joined to':<12}{'cells':>6}{'registers':>10}  capture")
    for bit in range(BITS):
        pair = {}
        for side, kind in (("high", "TIEHI"), ("low", "TIELO")):
            name = args.prefix + TIE_CELL.format(bit=bit, side=side)
            if name not in instances:
                faults.append(f"bit {bit}: no tie cell {name}")
            elif not instances[name][0].startswith(kind):
                faults.append(f"bit {bit}: {name} is a {instances[name][0]}, not a {kind} cell")
            else:
                pair[side] = name
        if len(pair) < 2:
            continue

        joined = [side for side in ("high", "low") if output_net(pair[side]) and loads[output_net(pair[side])]]
        if len(joined) != 1:
            faults.append(f"bit {bit}: {len(joined)} cells of the tie pair have loads, where one must")
            continue
        side = joined[0]
        net = output_net(pair[side])
        if len(drivers[net]) != 1:
            faults.append(f"bit {bit}: net {net} has {len(drivers[net])} drivers")
            continue

        ends, passed = fanout(net)
        register = args.prefix + CAPTURE_REGISTER.format(index=CAPTURE_FIRST + bit)
        captured = [f"{name}/{pin}" for name, pin in ends
                    if pin == "D" and (name == register or name.startswith(register + "$"))]
        print(f"{bit:<4}{net:<36}{pair[side].rsplit('.', 1)[1]:<12}{len(passed):>6}{len(ends):>10}  "
              f"{captured[0] if captured else '-'}")
        if not captured:
            faults.append(f"bit {bit}: net {net} reaches no D pin of {register} ({len(ends)} register pins reached)")
        for other in range(BITS):
            other_register = args.prefix + CAPTURE_REGISTER.format(index=CAPTURE_FIRST + other)
            if other != bit and any(name == other_register or name.startswith(other_register + "$") for name, _ in ends):
                faults.append(f"bit {bit}: net {net} also reaches {other_register}, the register of bit {other}")
        revision |= (side == "high") << bit

    for fault in faults:
        print(fault)
    if faults:
        raise CheckError(f"{len(faults)} fault(s) in the metal revision of {args.netlist}")
    print(f"metal revision {revision} (0x{revision:02X}) in {args.netlist}")
    if args.expect is not None and revision != args.expect:
        raise CheckError(f"the netlist carries revision {revision}, {args.expect} expected")


def main():
    parser = argparse.ArgumentParser(description="Checks the tie pairs of the metal revision in a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="", help="block's prefix in front of the released names")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
    parser.add_argument("--expect", type=int, help="revision that the netlist must carry")
    args = parser.parse_args()
    args.lef = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if not args.lef:
        print("REV CHECK FAIL: no LEF file")
        return 1
    try:
        check(args)
    except (CheckError, OSError) as error:
        print(f"REV CHECK FAIL: {error}")
        return 1
    print("REV CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
