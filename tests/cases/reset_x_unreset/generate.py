#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = r"u_mgmt\.out_tvalid\$\S*"


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist whose mgmt_out_tvalid register holds its value and has no reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="block's prefix in front of the released names")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flop = re.escape(args.prefix) + FLOP
    match = re.search(rf"^(\s*)(\w+) \\({flop}) +\((.*?)\);", text, re.M | re.S)
    if not match:
        print(f"no out_tvalid register in {args.netlist}")
        return 1
    indent, cell, name, pins = match.groups()
    output = re.search(r"\.QN\(([^()]+)\)", pins)
    data = re.search(r"\.D\(([^()]+)\)", pins)
    if not cell.startswith("DFFHQN") or not output or not data:
        print(f"{name} is a {cell}, not a DFFHQN with QN and D")
        return 1

    # The flop is fed its own value through an inverter, so it keeps whatever it started with.
    hold_net = "reset_x_unreset_hold"
    pins = pins.replace(data.group(0), f".D({hold_net})")
    replacement = (f"{indent}wire {hold_net};\n"
                   f"{indent}INVx1_ASAP7_75t_R reset_x_unreset_inverter (.A({output.group(1).strip()}), .Y({hold_net}));\n"
                   f"{indent}{cell} \\{name} ({pins});")
    text = text[:match.start()] + replacement + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{name}: D was {data.group(1).strip()}, now the inverse of its own QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
