#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from macro_list import WITHDRAWN  # noqa: E402


def instantiated_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"^\s*(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py NETLIST...")
    failed = False
    for netlist in sys.argv[1:]:
        cells = instantiated_cells(Path(netlist).read_text(errors="replace"))
        for name in WITHDRAWN:
            count = cells.count(name)
            if count:
                print(f"check_withdrawn: {netlist}: {count} instances of withdrawn macro {name}")
                failed = True
    if failed:
        sys.exit(1)
    print(f"check_withdrawn: {len(sys.argv) - 1} netlists, no withdrawn macro")


if __name__ == "__main__":
    main()
