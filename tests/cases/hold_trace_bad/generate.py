#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "merged"]


def main():
    parser = argparse.ArgumentParser(description="Copies a hold trace's mode files with one line of one file cut short.")
    parser.add_argument("--trace-dir", required=True, type=Path)
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        shutil.copyfile(args.trace_dir / f"{mode}.tsv", args.out / f"{mode}.tsv")

    # The middle line loses everything after its seventh field, as if the writer had stopped there.
    path = args.out / f"{args.mode}.tsv"
    lines = path.read_text().splitlines(keepends=True)
    if len(lines) < 3:
        print(f"{path} has no lines to cut")
        return 1
    number = len(lines) // 2
    fields = lines[number].rstrip("\n").split("\t")
    lines[number] = "\t".join(fields[:7]) + "\n"
    path.write_text("".join(lines))
    print(f"{path} line {number + 1} cut after 7 of {len(fields)} fields")
    return 0


if __name__ == "__main__":
    sys.exit(main())
