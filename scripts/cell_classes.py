#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Kit cell families, in the order the table lists them. The first pattern that matches a cell's family wins.
CLASSES = (
    ("flip-flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("inverters", r"^INV"),
    ("adders and majority", r"^(FA|HA|MAJ)"),
    ("AND, OR, NAND, NOR", r"^(AND|OR|NAND|NOR)\d"),
    ("XOR, XNOR", r"^X(N?OR)\d"),
    ("AO, OA, AOI, OAI", r"^(AO|OA|AOI|OAI)\d"),
    ("tie cells", r"^TIE"),
)
CELL = re.compile(r"^\s*([A-Za-z0-9]+?)x?[0-9p]*f?_ASAP7_75t_(?:R|L|SL)\s+\S")
MACRO = re.compile(r"^\s*(fakeram\w+)\s+\S")


def count(path):
    classes = Counter()
    with open(path) as handle:
        for line in handle:
            macro = MACRO.match(line)
            if macro:
                classes["SRAMs"] += 1
                continue
            cell = CELL.match(line)
            if not cell:
                continue
            for name, pattern in CLASSES:
                if re.match(pattern, cell.group(1)):
                    classes[name] += 1
                    break
            else:
                raise SystemExit(f"{path}: no class for cell {cell.group(1)}")
    if not classes:
        raise SystemExit(f"{path}: no kit cells found")
    return classes


def main():
    parser = argparse.ArgumentParser(description="cells of two netlists by class, and the difference")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = count(args.before)
    after = count(args.after)
    names = [name for name, _ in CLASSES] + ["SRAMs"]
    print(f"{'class':24s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for name in names:
        print(f"{name:24s} {before[name]:8d} {after[name]:8d} {after[name] - before[name]:+8d}")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{'all':24s} {total_before:8d} {total_after:8d} {total_after - total_before:+8d}")


if __name__ == "__main__":
    sys.exit(main())
