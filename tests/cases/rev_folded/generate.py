#!/usr/bin/env python3
import argparse
import re
import sys

TIE_CELL = r"u_mgmt\.u_metal_rev\.g_bit\[{bit}\]\.u_tie_(high|low)"


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist in which one metal revision bit is folded to a constant.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="block's prefix in front of the released names")
    parser.add_argument("--bit", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape(args.prefix) + TIE_CELL.format(bit=args.bit)
    cells = list(re.finditer(rf"^\s*(TIE(?:HI|LO)\w*) \\({name}) +\(\s*\.[HL]\(([^()]*)\)\s*\);\n", text, re.M))
    if len(cells) != 2:
        print(f"{len(cells)} tie cells of bit {args.bit} in {args.netlist}, where two must be")
        return 1

    # The pair goes, and every pin on the net of the joined cell reads its constant.
    folded = 0
    for cell in reversed(cells):
        text = text[:cell.start()] + text[cell.end():]
    for cell in cells:
        net = cell.group(4).strip()
        if not net:
            continue
        constant = "1'b1" if cell.group(1).startswith("TIEHI") else "1'b0"
        text, count = re.subn(rf"(\.\w+\(\s*){re.escape(net)}(\s*\))", rf"\g<1>{constant}\g<2>", text)
        folded += count
    if folded == 0:
        print(f"bit {args.bit}: no pin read the tie pair's nets")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"bit {args.bit}: tie pair removed, {folded} pins tied to a constant")
    return 0


if __name__ == "__main__":
    sys.exit(main())
