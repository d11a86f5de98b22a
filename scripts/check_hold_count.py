#!/usr/bin/env python3
"""Counts the hold repair's buffers in a DEF against the limit."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
    except (OSError, ValueError) as error:
        print(f"hold count: cannot read the components of {args.def_file}: {error}")
        return 2
    components = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], flags=re.M)
    if not components:
        print(f"hold count: no components in {args.def_file}")
        return 2
    hold = [master for name, master in components if re.match(r"hold[0-9]+$", name)]
    masters = sorted(set(hold))
    print(f"hold buffers: {len(hold)} of {len(components)} cells, limit {args.limit} ({', '.join(masters) or 'none'})")
    return 1 if len(hold) > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())
