#!/usr/bin/env python3
import argparse
import re
import sys

from spares import SpareError, free_spares, read_lef, read_verilog, signal_pins

CHAIN_LINE = re.compile(r"chain (\d+) domain (dsp|conv|mgmt) length (\d+) in (test_si\[\d+\]) out (test_so\[\d+\])$")
INSTANCE = re.compile(r"([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
# Cells that a scan link may pass through, with their input and output pins.
LINK_CELLS = {"BUF": ("A", "Y", False), "HB1": ("A", "Y", False), "HB2": ("A", "Y", False), "HB3": ("A", "Y", False),
              "HB4": ("A", "Y", False), "INV": ("A", "Y", True), "CKINVDC": ("A", "Y", True)}


class ChainError(Exception):
    pass


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = CHAIN_LINE.match(line)
            if header:
                chain, domain, length, port_in, port_out = header.groups()
                chains.append({"chain": int(chain), "domain": domain, "length": int(length),
                               "in": port_in, "out": port_out, "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            else:
                raise ChainError(f"{path} line {number}: not a chain line: {line[:80]}")
    if not chains:
        raise ChainError(f"{path}: no chains")
    return chains


def read_netlist(path):
    """Returns each instance's cell and pins, and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split("endmodule")[0]
    cells = {}
    drivers = {}
    for statement in body.split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[name_of(assign.group(1))] = ("assign", name_of(assign.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ChainError(f"{path}: statement not read: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(connections + " ")}
        name = name_of(name)
        cells[name] = (cell, pins)
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


def link_kind(cell):
    base = re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", cell)
    return LINK_CELLS.get(base)


def trace_back(net, drivers, cells, stop):
    """Follows a net back through buffers and inverters to a flop output or a port. Returns the source
    (an instance name or a port) and the number of inverters passed."""
    inverters = 0
    for _ in range(64):
        if net == stop:
            return net, inverters
        driver = drivers.get(net)
        if driver is None:
            return net, inverters
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = cells[name][0]
        if pin == "QN" and cell.startswith("SDFH"):
            return name, inverters
        kind = link_kind(cell)
        if kind is None:
            raise ChainError(f"net {net} is driven by {name} ({cell}), which is no buffer or inverter")
        in_pin, _, inverting = kind
        inverters += inverting
        net = cells[name][1][in_pin]
    raise ChainError(f"net {net}: more than 64 cells on one link")


def check_chain(chain, cells, drivers):
    flops = chain["flops"]
    if len(flops) != chain["length"]:
        raise ChainError(f"chain {chain['chain']}: length {chain['length']}, {len(flops)} flops listed")
    if chain["in"] != f"test_si[{chain['chain']}]" or chain["out"] != f"test_so[{chain['chain']}]":
        raise ChainError(f"chain {chain['chain']} runs from {chain['in']} to {chain['out']}")
    inverters = 0
    expected = chain["in"]
    polarities = []
    for flop in flops:
        if flop not in cells or not cells[flop][0].startswith("SDFH"):
            raise ChainError(f"chain {chain['chain']}: {flop} is no scan flop of the netlist")
        source, passed = trace_back(cells[flop][1]["SI"], drivers, cells, chain["in"])
        if source != expected:
            raise ChainError(f"chain {chain['chain']}: {flop} shifts from {source}, the list says {expected}")
        inverters += passed
        # The flop holds the bit from test_si inverted once per earlier flop and per inverter on the way.
        polarities.append("-" if (inverters + len(polarities)) % 2 else "+")
        expected = flop
    source, passed = trace_back(chain["out"], drivers, cells, None)
    if source != flops[-1]:
        raise ChainError(f"chain {chain['chain']}: {chain['out']} comes from {source}, the list ends at {flops[-1]}")
    inverters += passed
    return inverters, polarities


# A cell is retired when no output reaches a port or a live cell, such as a register that a metal-only ECO
# rebuilt from a spare, together with its old D gate. A retired flop shifts nothing that is read.
def retired_cells(design, masters):
    outputs = {name: [cell["pins"].get(pin) for pin in signal_pins(masters[cell["master"]], "OUTPUT")]
               for name, cell in design.cells.items() if cell["master"] in masters}
    retired = set()
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if name in retired:
                continue
            if all(net is None or all(cell != "PIN" and (cell == name or cell in retired)
                                      for cell, _ in design.nets.get(net, [])) for net in nets):
                retired.add(name)
                changed = True
    return retired


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chain description, each link checked in the netlist.")
    parser.add_argument("--top", required=True, help="top module, named in the title")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="platform folder, for the cells' pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        cells, drivers = read_netlist(args.netlist)
        numbers = [chain["chain"] for chain in chains]
        if numbers != list(range(len(chains))):
            raise ChainError(f"chains numbered {numbers}")
        listed = [flop for chain in chains for flop in chain["flops"]]
        # Free spare flops stay off every chain, and a spare flop in use must be on one. Retired flops stay
        # off as well.
        design = read_verilog(args.netlist, args.top)
        masters = read_lef(args.platform)
        free = set(free_spares(design, masters))
        retired = {name for name in retired_cells(design, masters) if cells.get(name, ("",))[0].startswith("SDFH")}
        scan_flops = sorted(name for name, (cell, _) in cells.items()
                            if cell.startswith("SDFH") and name not in free and name not in retired)
        if sorted(listed) != scan_flops:
            only_listed = sorted(set(listed) - set(scan_flops))[:3]
            only_netlist = sorted(set(scan_flops) - set(listed))[:3]
            raise ChainError(f"{len(listed)} flops in the chains, {len(scan_flops)} scan flops in the netlist "
                             f"(listed only: {' '.join(only_listed) or '-'}; in the netlist only: "
                             f"{' '.join(only_netlist) or '-'})")
        results = [check_chain(chain, cells, drivers) for chain in chains]
    except (ChainError, SpareError, KeyError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    lines = [
        f"Scan chains of {args.top}",
        "",
        "Every chain shifts on scan_clk with test_mode and test_se at 1. A scan flop passes its",
        "inverting output (QN) down the chain. A sign of - marks a flop that holds the complement",
        "of the bit shifted in at test_si, and the chain is inverting when test_so gives the",
        "complement of test_si.",
        "",
        f"{'chain':<6} {'in':<11} {'out':<11} {'length':>6}  {'domain':<9} {'inverters':>9}  inverting",
    ]
    for chain, (inverters, _) in zip(chains, results):
        inverting = "yes" if (chain["length"] + inverters) % 2 else "no"
        lines.append(f"{chain['chain']:<6} {chain['in']:<11} {chain['out']:<11} {chain['length']:>6}  "
                     f"{chain['domain'] + '_clk':<9} {inverters:>9}  {inverting}")
    for chain, (_, polarities) in zip(chains, results):
        lines += ["", f"chain {chain['chain']}, from {chain['in']} to {chain['out']}"]
        lines += [f"{position:>5} {sign} {flop}" for position, (sign, flop)
                  in enumerate(zip(polarities, chain["flops"]), 1)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan chains: {len(chains)} chains, {len(listed)} flops, every link found in {args.netlist}")
    for name in sorted(retired - free):
        print(f"scan chains: {name} is retired, its output reaching no live cell, and is on no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
