#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF in which one logic cell stands one site to the east.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"(\n\s*- (?!FILLER|TAP|PHY)\S+ (?:BUF|INV|NAND|NOR)\S* .*?(?:PLACED|FIXED) \( )([0-9]+)( [0-9]+ \))")
    match = pattern.search(text, start, end)
    moved = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
    print(f"moved: {match.group(1).split()[1]}")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + moved + text[match.end():])


if __name__ == "__main__":
    main()
