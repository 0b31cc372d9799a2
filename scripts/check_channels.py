#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import Pending  # noqa: E402

LIMIT_UM = 10.0


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed(def_path, master):
    units = 1000.0
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = pattern.match(line)
            if found and found.group(2) == master:
                name, _, x, y, orient = found.groups()
                boxes.append((name, int(x) / units, int(y) / units, orient))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="dpu_tile")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("def_path")
    args = parser.parse_args()
    pending = Pending(args.pending, "channels")

    if not Path(args.def_path).exists():
        pending.fail(f"no layout at {args.def_path}", "channels")
        sys.exit(pending.verdict("channels"))
    width, height = block_sizes(args.lef)[args.block]
    tiles = []
    for name, x, y, orient in placed(args.def_path, args.block):
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        tiles.append((name, x, y, x + w, y + h))
    print(f"channels: {len(tiles)} instances of {args.block} ({width:.3f} x {height:.3f} um) in {args.def_path}")
    if len(tiles) < 2:
        pending.fail(f"fewer than two instances of {args.block}", "channels")

    # neighbours share a span along one axis and face each other along the other
    pairs = 0
    for index, (name, xmin, ymin, xmax, ymax) in enumerate(tiles):
        for other, oxmin, oymin, oxmax, oymax in tiles[index + 1:]:
            if min(ymax, oymax) > max(ymin, oymin):
                low, high = sorted([(xmin, xmax, name), (oxmin, oxmax, other)])
                between = [t for t in tiles if t[1] >= low[1] and t[3] <= high[0] and min(ymax, oymax, t[4]) > max(ymin, oymin, t[2])]
            elif min(xmax, oxmax) > max(xmin, oxmin):
                low, high = sorted([(ymin, ymax, name), (oymin, oymax, other)])
                between = [t for t in tiles if t[2] >= low[1] and t[4] <= high[0] and min(xmax, oxmax, t[3]) > max(xmin, oxmin, t[1])]
            else:
                continue
            if between:
                continue
            gap = high[0] - low[1]
            pairs += 1
            print(f"channels: {low[2]} to {high[2]}: {gap:.3f} um")
            if gap < 0:
                pending.fail(f"{low[2]} and {high[2]} overlap by {-gap:.3f} um", "channels")
            elif gap > LIMIT_UM:
                pending.fail(f"{low[2]} to {high[2]}: channel of {gap:.3f} um, wider than {LIMIT_UM:.0f} um", "channels")
    if tiles and pairs == 0:
        pending.fail("no two instances face each other", "channels")

    sys.exit(pending.verdict("channels"))


if __name__ == "__main__":
    main()
