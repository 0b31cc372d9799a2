#!/usr/bin/env python3
"""Compare a release's baseline figures with base revision 2's, level by level
and class by class, and hold the cluster to the recovery targets.

usage: recovery_figures.py --base-tile J --base-top J --tile J --top J --out RST
                           [--made-by TEXT] [--check]
"""

import argparse
import json
import sys

# the targets of the specification's "Power and area recovery" section
POWER_CUT = 0.10
AREA_CUT = 0.05
TILE_HOLD = 1000
TOP_HOLD = 800
SETUP_FLOOR_NS = 0.025
TILES = 4


class FigureError(Exception):
    pass


def load(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        raise FigureError("cannot read %s: %s" % (path, error))
    for key in ("level", "classes", "totals", "hold_paths", "timing", "power"):
        if key not in data:
            raise FigureError("%s has no '%s'" % (path, key))
    return data


def field(data, path, *keys):
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise FigureError("%s has no %s" % (path, ".".join(keys)))
        value = value[key]
    if not isinstance(value, (int, float)):
        raise FigureError("%s: %s is not a number" % (path, ".".join(keys)))
    return value


def cell_power(data, path):
    return field(data, path, "power", "signoff", "power_mw") - field(data, path, "power", "signoff", "macro_power_mw")


def worst(data, path, kind):
    rows = data["timing"]["rows"]
    if not rows:
        raise FigureError("%s has no timing rows" % path)
    values = [row.get(kind) for row in rows]
    if any(not isinstance(value, (int, float)) for value in values):
        raise FigureError("%s: a timing row has no %s" % (path, kind))
    return min(values)


def group_power(data, path):
    groups = {}
    for name, parts in data["power"].get("groups", {}).items():
        if name == "macros":
            continue
        total = 0.0
        for part in ("internal", "switching", "leakage"):
            total += field(data, path, "power", "groups", name, part)
        groups[name] = total
    if not groups:
        raise FigureError("%s has no power groups" % path)
    return groups


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def change(old, new):
    return "%+.1f%%" % (100.0 * (new - old) / old) if old else "n/a"


def level_section(name, base, new, base_path, new_path):
    out = []
    title = "%s, class by class" % name
    out += [title, "-" * len(title), ""]
    base_classes = {row["class"]: row for row in base["classes"]}
    rows = []
    for row in new["classes"]:
        old = base_classes.get(row["class"])
        if old is None:
            raise FigureError("%s has class %s, which %s lacks" % (new_path, row["class"], base_path))
        old_power = old["internal"] + old["switching"] + old["leakage"]
        new_power = row["internal"] + row["switching"] + row["leakage"]
        rows.append([row["label"], old["cells"], row["cells"], "%.1f" % old["area_um2"], "%.1f" % row["area_um2"],
                     "%.3f" % old_power, "%.3f" % new_power])
    missing = set(base_classes) - {row["class"] for row in new["classes"]}
    if missing:
        raise FigureError("%s lacks classes %s" % (new_path, ", ".join(sorted(missing))))
    rows.append(["total", base["totals"]["cells"], new["totals"]["cells"], "%.1f" % base["totals"]["area_um2"],
                 "%.1f" % new["totals"]["area_um2"], "%.3f" % cell_power(base, base_path), "%.3f" % cell_power(new, new_path)])
    out += [table(["Class", "Cells base 2", "Cells new", "Area base 2 (um2)", "Area new (um2)",
                   "Power base 2 (mW)", "Power new (mW)"], rows), ""]

    title = "%s, power by group" % name
    out += [title, "-" * len(title), ""]
    old_groups = group_power(base, base_path)
    new_groups = group_power(new, new_path)
    rows = []
    for group in old_groups:
        if group not in new_groups:
            raise FigureError("%s has no power group %s" % (new_path, group))
        rows.append([group, "%.3f" % old_groups[group], "%.3f" % new_groups[group], change(old_groups[group], new_groups[group])])
    out += [table(["Group", "Base 2 (mW)", "New (mW)", "Change"], rows), ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-tile", required=True)
    parser.add_argument("--base-top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--made-by", default="scripts/recovery_figures.py")
    parser.add_argument("--check", action="store_true", help="exit 1 when a target is missed")
    args = parser.parse_args()

    try:
        base_tile, base_top = load(args.base_tile), load(args.base_top)
        tile, top = load(args.tile), load(args.top)
        for path, data, level in ((args.base_tile, base_tile, "dpu_tile"), (args.tile, tile, "dpu_tile"),
                                  (args.base_top, base_top, "dpu_cluster"), (args.top, top, "dpu_cluster")):
            if data["level"] != level:
                raise FigureError("%s is of level %s, not %s" % (path, data["level"], level))

        old_power = TILES * cell_power(base_tile, args.base_tile) + cell_power(base_top, args.base_top)
        new_power = TILES * cell_power(tile, args.tile) + cell_power(top, args.top)
        old_area = TILES * base_tile["totals"]["area_um2"] + base_top["totals"]["area_um2"]
        new_area = TILES * tile["totals"]["area_um2"] + top["totals"]["area_um2"]
        targets = [
            ("cluster standard-cell power (mW)", "%.2f" % old_power, "%.2f" % new_power,
             "at most %.2f" % (old_power * (1 - POWER_CUT)), new_power <= old_power * (1 - POWER_CUT)),
            ("cluster standard-cell area (um2)", "%.0f" % old_area, "%.0f" % new_area,
             "at most %.0f" % (old_area * (1 - AREA_CUT)), new_area <= old_area * (1 - AREA_CUT)),
            ("hold buffers, tile", base_tile["hold_paths"]["total"], tile["hold_paths"]["total"],
             "at most %d" % TILE_HOLD, tile["hold_paths"]["total"] <= TILE_HOLD),
            ("hold buffers, top", base_top["hold_paths"]["total"], top["hold_paths"]["total"],
             "at most %d" % TOP_HOLD, top["hold_paths"]["total"] <= TOP_HOLD),
        ]
        for name, old, new, path_old, path_new in (("tile", base_tile, tile, args.base_tile, args.tile),
                                                   ("top", base_top, top, args.base_top, args.top)):
            old_setup, new_setup = worst(old, path_old, "setup_ns"), worst(new, path_new, "setup_ns")
            old_hold, new_hold = worst(old, path_old, "hold_ns"), worst(new, path_new, "hold_ns")
            targets.append(("setup, %s (ps)" % name, "%+.1f" % (1e3 * old_setup), "%+.1f" % (1e3 * new_setup),
                            "at least +%.0f" % (1e3 * SETUP_FLOOR_NS), new_setup >= SETUP_FLOOR_NS))
            targets.append(("hold, %s (ps)" % name, "%+.1f" % (1e3 * old_hold), "%+.1f" % (1e3 * new_hold),
                            "at least 0", new_hold >= 0))

        out = [".. generated by %s" % args.made_by, ""]
        out += ["Targets", "-------", ""]
        out += [table(["Figure", "Base revision 2", "New", "Target", "Met"],
                      [[name, old, new, target, "yes" if met else "no"] for name, old, new, target, met in targets]), ""]
        out += ["The cluster counts four tiles and the top. Power is sign-off's power_mw less its macro_power_mw on the "
                "workload test at TT, and area excludes taps, decaps and fill.", ""]
        out += level_section("dpu_tile", base_tile, tile, args.base_tile, args.tile)
        out += level_section("dpu_cluster", base_top, top, args.base_top, args.top)
    except FigureError as error:
        print("recovery_figures: %s" % error, file=sys.stderr)
        return 2

    with open(args.out, "w") as stream:
        stream.write("\n".join(out).rstrip() + "\n")
    missed = [name for name, _, _, _, met in targets if not met]
    for name in missed:
        print("recovery_figures: target missed: %s" % name, file=sys.stderr)
    return 1 if args.check and missed else 0


if __name__ == "__main__":
    sys.exit(main())
