#!/usr/bin/env python3
"""Write a copy of an RTL file with one text replaced, the first after an anchor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--after", required=True, help="text that precedes the change")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    anchor = text.find(args.after)
    if anchor < 0:
        sys.exit(f"mutant_copy: '{args.after}' is not in {args.source}")
    at = text.find(args.old, anchor)
    if at < 0:
        sys.exit(f"mutant_copy: '{args.old}' does not follow '{args.after}' in {args.source}")
    line = text.count("\n", 0, at) + 1
    with open(args.copy, "w") as out:
        out.write(text[:at] + args.new + text[at + len(args.old):])
    print(f"mutant_copy: {args.source}:{line}: '{args.old}' -> '{args.new}'")


if __name__ == "__main__":
    main()
