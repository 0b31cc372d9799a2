#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strip_groups(text, name):
    """Removes every group NAME(...) { ... } with its nested groups."""
    pattern = re.compile(r"\n[ \t]*" + name + r"\s*\([^)]*\)\s*\{")
    kept = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"strip_power: unbalanced {name} group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libs", nargs="+", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for lib in arguments.libs:
        text = strip_groups(lib.read_text(), "internal_power")
        text = re.sub(r"(cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
        (arguments.out / lib.name).write_text(text)
        print(f"strip_power: {lib.name} without internal power and leakage")


if __name__ == "__main__":
    main()
