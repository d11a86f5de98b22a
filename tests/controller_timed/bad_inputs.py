#!/usr/bin/env python3
import argparse
import re
import sys

CONTROLLERS = ("u_ctrl_dsp", "u_ctrl_conv", "u_ctrl_mgmt")


def one_pulse(args):
    # The upper pulse register is held at 0, so a trigger loads 01 in place of 11 and gives one pulse.
    with open(args.netlist) as handle:
        text = handle.read()
    count = 0
    for controller in CONTROLLERS:
        controller = args.prefix + controller
        pattern = re.compile(rf"(\\{re.escape(controller)}\.pulse_shift\[1\]\S*\s*\((?:[^;]*?))\.D\([^)]*\)", re.S)
        text, found = pattern.subn(r"\1.D(1'b0)", text)
        if found != 1:
            print(f"{args.netlist}: {found} registers {controller}.pulse_shift[1], expected 1")
            return 2
        count += found
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: pulse_shift[1] held at 0 in {count} controllers")
    return 0


def slow_rise(args):
    # Every rising delay of one cell grows by ADD ps, so each high phase after it is that much shorter.
    with open(args.sdf) as handle:
        text = handle.read()
    instance = args.instance.replace(".", "\\.")
    start = text.find(f"(INSTANCE {instance})")
    if start < 0:
        print(f"{args.sdf}: no instance {args.instance}")
        return 2
    end = text.find("(CELL", start)
    cell = text[start:end if end > 0 else len(text)]

    def stretch(match):
        values = [f"{float(value) + args.add:.3f}" if value else "" for value in match.group(2).split(":")]
        return f"{match.group(1)}({':'.join(values)})"

    changed, count = re.subn(r"(\(IOPATH \S+ \S+ )\(([^)]*)\)", stretch, cell)
    if count == 0:
        print(f"{args.sdf}: no IOPATH in {args.instance}")
        return 2
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[start + len(cell):])
    print(f"{args.out}: {count} rising delays of {args.instance} {args.add:+.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes the bad inputs of the timed controller check.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("one-pulse", help="netlist whose controllers give one pulse per trigger")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--prefix", default="", help="block's prefix in front of the controllers' names")
    netlist.add_argument("--out", required=True)
    sdf = commands.add_parser("slow-rise", help="SDF with the rising delays of one cell stretched")
    sdf.add_argument("--sdf", required=True)
    sdf.add_argument("--instance", required=True, help="instance name as in the netlist")
    sdf.add_argument("--add", type=float, default=100.0, help="ps added to each rising delay")
    sdf.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return one_pulse(args) if args.command == "one-pulse" else slow_rise(args)
    except OSError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
