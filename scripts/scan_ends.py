#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) domain (\w+) length (\d+) in (\S+) out (\S+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class EndsError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    units = None
    components = {}
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = PIN.match(line)
                if match:
                    pin = unescape(match.group(1))
                placed = PIN_PLACED.search(line)
                if placed and pin and pin not in pins:
                    pins[pin] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or not components or not pins:
        raise EndsError(f"{path}: no units, components or pins")
    return units, components, pins


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            header = CHAIN_LINE.match(line)
            if header:
                chains.append({"chain": int(header.group(1)), "domain": header.group(2), "in": header.group(4),
                               "out": header.group(5), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(unescape(line.strip()))
            else:
                raise EndsError(f"{path}: not a chain line: {line[:80]}")
    if not chains:
        raise EndsError(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Distance from each scan port to the chain's first and last flop.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()
    try:
        units, components, pins = read_def(arguments.def_file)
        chains = read_chains(arguments.chains)
        print(f"{'chain':<6}{'domain':<8}{'port':<14}{'first flop (um)':>16}{'last flop (um)':>16}")
        for chain in chains:
            ends = []
            for port, flop in ((chain["in"], chain["flops"][0]), (chain["out"], chain["flops"][-1])):
                if port not in pins or flop not in components:
                    raise EndsError(f"chain {chain['chain']}: {port} or {flop} is not in the layout")
                (px, py), (fx, fy) = pins[port], components[flop]
                ends.append((abs(px - fx) + abs(py - fy)) / units)
            print(f"{chain['chain']:<6}{chain['domain']:<8}{chain['in']:<14}{ends[0]:>16.1f}{ends[1]:>16.1f}")
    except (EndsError, OSError) as error:
        print(f"scan ends: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
