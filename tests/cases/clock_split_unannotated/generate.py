#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a SPEF without the nets of the dsp_clk trunk and main tree.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree_net = re.compile(r"^(clknet_\w*dsp_trunk_net\d+|dsp_trunk_net\d+)$")
    tree_indices = set()
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and tree_net.match(fields[1]):
                tree_indices.add(fields[0])
            if line.startswith("*D_NET "):
                skipping = fields[1] in tree_indices or bool(tree_net.match(fields[1]))
                dropped += skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if dropped == 0:
        print(f"no dsp_clk tree net in {args.spef}")
        return 1
    print(f"{dropped} nets of the dsp_clk tree left out of {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
