#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist with one dsp register clocked from the pin, off the tree.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="block's prefix in front of the released names")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    engine = re.escape(args.prefix + "u_engine")
    match = re.search(rf"^\s*SDFH\w+ (\\{engine}\S+)\s+\(\.CLK\((clknet_\w+)\)", text, re.M)
    if not match:
        print(f"no engine scan flop on a tree leaf in {args.netlist}")
        return 1
    start, end = match.span(2)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "dsp_clk" + text[end:])
    print(f"{match.group(1)[1:]}: CLK moved from {match.group(2)} to the dsp_clk pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
