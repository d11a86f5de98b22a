#!/usr/bin/env python3
import argparse
import re
import sys

# The first used spare AND-OR-invert gate of the netlist gets its A2 and B nets swapped, which changes the
# function of the logic it serves and nothing else.


def main():
    parser = argparse.ArgumentParser(description="Swaps two input nets of one used spare AOI21.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(AOI21x1_ASAP7_75t_R (spare_g\d+_aoi\d+) \()([^;]*)(\);)")
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "tie_net" in pins.get("A2", "tie_net") or "tie_net" in pins.get("B", "tie_net"):
            continue
        body = match.group(3)
        body = body.replace(f".A2({pins['A2']})", ".A2(@B@)").replace(f".B({pins['B']})", f".B({pins['A2']})")
        body = body.replace(".A2(@B@)", f".A2({pins['B']})")
        text = text[:match.start(3)] + body + text[match.end(3):]
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"{match.group(2)}: A2 and B swapped ({pins['A2']}, {pins['B']})")
        return 0
    print("no used spare AOI21 in the netlist")
    return 1


if __name__ == "__main__":
    sys.exit(main())
