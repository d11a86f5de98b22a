#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF in which every hold buffer stands three times.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines = []
    for line in text[start:end].split("\n"):
        lines.append(line)
        match = re.match(r"(\s*- )hold([0-9]+)( .*)$", line)
        if match:
            lines.append(f"{match.group(1)}hold{match.group(2)}9{match.group(3)}")
            lines.append(f"{match.group(1)}hold{match.group(2)}99{match.group(3)}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[end:])


if __name__ == "__main__":
    main()
