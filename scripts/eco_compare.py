#!/usr/bin/env python3
import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 512
MASK = (1 << PATTERNS) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CompareError(Exception):
    pass


# LIBERTY
# Output functions of the combinational cells, and the names of the cells that hold state. A clock gate's
# output is a clock, which no data path reads.
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell", body):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return compile(expression, function, "eval")


# NETLIST
def bits_of(tokens, widths):
    """Bits of a connection, most significant first: names, bits, ranges, concatenations and constants."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            bits.extend("1'b1" if value >> k & 1 else "1'b0" for k in reversed(range(width)))
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inside = "".join(tokens[position + 2:close])
            if ":" in inside:
                high, low = (int(x) for x in inside.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{k}]" for k in range(high, low + step, step))
            else:
                bits.append(f"{name}[{inside}]")
            position = close + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{k}]" for k in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise CompareError(f"{path}: no module {top}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.cells = {}
        self.aliases = {}
        self.inputs = []
        self.outputs = []
        widths = {}
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "wire", "inout"):
                rest = tokens[1:]
                width = None
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    high, low = (int(x) for x in "".join(rest[1:close]).split(":"))
                    width = (high, low)
                    rest = rest[close + 1:]
                for token in rest:
                    if token == ",":
                        continue
                    name = token[1:] if token.startswith("\\") else token
                    if width:
                        widths[name] = width
                    names = bits_of([token], widths)
                    if tokens[0] == "input":
                        self.inputs.extend(names)
                    elif tokens[0] == "output":
                        self.outputs.extend(names)
                continue
            if tokens[0] == "assign":
                equal = tokens.index("=")
                left = bits_of(tokens[1:equal], widths)
                right = bits_of(tokens[equal + 1:], widths)
                if len(left) != len(right):
                    raise CompareError(f"{path}: assign of {len(right)} bits to {len(left)}: {statement.strip()}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if tokens[0] in ("module", "(", ")") or len(tokens) < 3:
                continue
            master = tokens[0]
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", statement):
                pins[pin.group(1)] = bits_of(TOKEN.findall(pin.group(2)), widths)
            self.cells[name] = (master, pins)

    def net(self, name):
        seen = 0
        while name in self.aliases and seen < 64:
            name = self.aliases[name]
            seen += 1
        return name


# SIMULATION
# Every register, SRAM output and input port is a random variable named the same way in both netlists, so
# a net of one netlist and a net of the other with equal signatures compute the same function of them.
def simulate(netlist, functions, sequential, variables, held):
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if master in functions:
            for pin in functions[master]:
                for bit in pins.get(pin, []):
                    drivers[netlist.net(bit)] = (name, pin)
            continue
        is_flop = master in sequential
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                key = f"{name}/{pin}/{len(bits) - 1 - index}"
                if is_flop and pin in ("QN", "Q"):
                    key = name
                if is_flop and pin not in ("QN", "Q"):
                    continue
                if not is_flop and not pin.startswith(("Q", "rd_out", "dout", "DO")):
                    continue
                value = variables.setdefault(key, random.getrandbits(PATTERNS))
                values[netlist.net(bit)] = value ^ MASK if pin == "QN" else value
    for port in netlist.inputs:
        values[netlist.net(port)] = held.get(port, variables.setdefault(port, random.getrandbits(PATTERNS)))
    compiled = {}
    order = []

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = 0
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = netlist.cells[name]
            missing = [netlist.net(bits[0]) for input_pin, bits in pins.items()
                       if input_pin not in functions[master] and bits and netlist.net(bits[0]) not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK, "ZERO": 0}
            for input_pin, bits in pins.items():
                if input_pin not in functions[master] and bits:
                    scope[input_pin] = values[netlist.net(bits[0])]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = to_python(functions[master][pin])
            values[current] = eval(compiled[key], scope) & MASK
            order.append(current)
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return values, drivers


def main():
    parser = argparse.ArgumentParser(description="Registers and outputs whose function differs between two "
                                     "netlists, with each differing cone of the new netlist cut at nets the "
                                     "layout already has.")
    parser.add_argument("--new", required=True, help="the synthesized netlist at the new revision")
    parser.add_argument("--layout", required=True, help="the layout's netlist at the old revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold", nargs="*", default=["test_se=0", "test_mode=0"], help="ports held, PORT=0|1")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    libraries = sorted(glob.glob(f"{args.platform}/lib/NLDM/*_TT_*.lib*"))
    if not libraries:
        raise CompareError(f"no Liberty under {args.platform}/lib/NLDM")
    functions, sequential = read_liberty(libraries)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    new = Netlist(args.new, args.top)
    layout = Netlist(args.layout, args.top)
    unknown = sorted({master for netlist in (new, layout) for master, _ in netlist.cells.values()
                      if master not in functions and master not in sequential and "fakeram" not in master
                      and not re.match(r"(TAPCELL|FILLER|DECAP)", master)})
    if unknown:
        raise CompareError(f"cells with no function: {' '.join(unknown)}")

    variables = {}
    new_values, new_drivers = simulate(new, functions, sequential, variables, held)
    layout_values, layout_drivers = simulate(layout, functions, sequential, variables, held)

    by_signature = defaultdict(list)
    for net, value in layout_values.items():
        if value not in (0, MASK):
            by_signature[value].append(net)

    def layout_name(value):
        if value in by_signature:
            return "", sorted(by_signature[value], key=len)[0]
        if value ^ MASK in by_signature:
            return "~", sorted(by_signature[value ^ MASK], key=len)[0]
        return None

    # REGISTERS AND OUTPUTS
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if master not in sequential or "D" not in pins:
            continue
        value = new_values.get(new.net(pins["D"][0]), 0)
        if name not in layout.cells:
            changed.append((name, "new register"))
            continue
        old_master, old_pins = layout.cells[name]
        if value != layout_values.get(layout.net(old_pins["D"][0]), 0):
            changed.append((name, "next state differs"))
    for port in new.outputs:
        if new_values.get(new.net(port), 0) != layout_values.get(layout.net(port), 0):
            changed.append((port, "output differs"))
    print(f"registers in the new netlist: {sum(1 for m, _ in new.cells.values() if m in sequential)}, "
          f"changed registers and outputs: {len(changed)}")

    # CONES
    for name, reason in changed:
        if name in new.cells:
            start = new.net(new.cells[name][1]["D"][0])
        else:
            start = new.net(name)
        print(f"\n{name}: {reason}")
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new_values.get(net, 0)
            known = layout_name(value) if net != start else None
            if known:
                print(f"  net {net} = {known[0]}{known[1]} in the layout")
                continue
            if value in (0, MASK):
                print(f"  net {net} = constant {1 if value else 0}")
                continue
            if net not in new_drivers:
                print(f"  net {net}: a variable the layout does not have")
                continue
            cell, pin = new_drivers[net]
            master, pins = new.cells[cell]
            inputs = {p: new.net(b[0]) for p, b in pins.items() if p not in functions[master] and b}
            print(f"  cell {cell} {master} {pin}={net} " + " ".join(f"{p}={n}" for p, n in inputs.items())
                  + f"  [{functions[master][pin]}]")
            pending.extend(inputs.values())
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"eco compare: {error}")
        sys.exit(2)
