#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import Pending  # noqa: E402

LIMIT_PCT = 28.0
VTS = ("SL", "L", "R")
# fill and decap cells are both CORE SPACER in the kit, and taps carry no logic
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def components(path):
    masters = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.append((fields[1], fields[2]))
    return masters


def census(masters):
    vts = Counter()
    skipped = Counter()
    blocks = Counter()
    for _, master in masters:
        suffix = VT_SUFFIX.search(master)
        if suffix is None:
            blocks[master] += 1
        elif NOT_COUNTED.match(master):
            skipped[NOT_COUNTED.match(master).group(1).lower()] += 1
        else:
            vts[suffix.group(1)] += 1
    return vts, skipped, blocks


def share(vts):
    total = sum(vts.values())
    return 100.0 * vts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = Pending(args.pending, "slvt")

    counts = {}
    placed_blocks = {}
    for name, def_path in args.level:
        if not Path(def_path).exists():
            pending.fail(f"{name}: no layout at {def_path}", f"{name}_slvt")
            continue
        vts, skipped, blocks = census(components(def_path))
        counts[name] = vts
        placed_blocks[name] = blocks
        total = sum(vts.values())
        print(f"slvt: {name}: {total} cells ({', '.join(f'{vt} {vts[vt]}' for vt in VTS)}), "
              f"SLVT {share(vts):.1f}% (at most {LIMIT_PCT:.0f}%)")
        print(f"slvt: {name}: not counted: {', '.join(f'{count} {kind}' for kind, count in sorted(skipped.items()))}"
              + "".join(f", {count} {master}" for master, count in sorted(blocks.items())))
        if total == 0:
            pending.fail(f"{name}: no standard cell in {def_path}", f"{name}_slvt")
        elif share(vts) > LIMIT_PCT:
            pending.fail(f"{name}: SLVT {share(vts):.1f}% of {total} cells, above {LIMIT_PCT:.0f}%", f"{name}_slvt")

    # the whole design, each block counted with its own level's cells
    if len(counts) > 1:
        whole = Counter()
        for name, vts in counts.items():
            copies = sum(blocks.get(name, 0) for blocks in placed_blocks.values())
            for vt, count in vts.items():
                whole[vt] += count * max(copies, 1)
        print(f"slvt: all levels: {sum(whole.values())} cells, SLVT {share(whole):.1f}%")

    sys.exit(pending.verdict("slvt"))


if __name__ == "__main__":
    main()
