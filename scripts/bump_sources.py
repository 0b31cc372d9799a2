#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path


def read_def(path):
    """Returns the die's size and each supply net's strap centres on one layer, in um."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in re.split(r"\n\s*- ", special)[1:]:
        name = net.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", net):
            if x2 in ("*", x1):
                straps.setdefault((name, layer), []).append((int(x1) / units, int(width) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad width, um")
    parser.add_argument("--points", type=int, default=1, help="feed points along each strap under a pad")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--rails", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    # both rails together form a grid of half the pitch, centred on the die
    # with every pad inside it; the first rail takes the even places and the
    # second the odd ones, so each is a square array offset by half a pitch
    step = arguments.pitch / 2
    columns = math.floor((width - arguments.pad) / step) + 1
    rows = math.floor((height - arguments.pad) / step) + 1
    x0 = die[0] + (width - (columns - 1) * step) / 2
    y0 = die[1] + (height - (rows - 1) * step) / 2

    lines = [f"# {arguments.layer} straps under the bump pads, from {arguments.def_file.name} by "
             f"scripts/bump_sources.py ({arguments.pitch:g} um pitch, {arguments.pad:g} um pads, "
             f"{arguments.points} points along each strap under a pad)",
             "[power.sources]"]
    for parity, rail in enumerate(arguments.rails):
        rail_straps = straps.get((rail, arguments.layer))
        if not rail_straps:
            raise SystemExit(f"bump_sources: no {arguments.layer} straps on {rail}")
        points = []
        pads = 0
        for column in range(parity, columns, 2):
            for row in range(parity, rows, 2):
                x, y = x0 + column * step, y0 + row * step
                under = [centre for centre, strap_width in rail_straps
                         if abs(centre - x) <= (arguments.pad - strap_width) / 2]
                if not under:
                    raise SystemExit(f"bump_sources: no {rail} strap lies under the pad at {x:.3f} {y:.3f}")
                pads += 1
                span = arguments.pad - max(strap_width for _, strap_width in rail_straps)
                offsets = [span * (index / (arguments.points - 1) - 0.5) for index in range(arguments.points)] \
                    if arguments.points > 1 else [0.0]
                points += [(centre, y + offset) for centre in sorted(under) for offset in offsets]
        lines.append(f"# {rail}: {pads} pads, {len(points)} points")
        lines.append(f"{rail} = [")
        lines += [f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"bump_sources: {rail} {pads} pads, {len(points)} points")
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
