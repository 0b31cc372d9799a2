#!/usr/bin/env python3
"""Spare-cell map of a placed or routed level, and the check of its groups and metal-revision tie pairs."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_(tie|[a-z0-9]+?)(?:_(\d+))?$")
TIE_PAIR = "*u_metal_rev*u_tie_*"
NOT_LOGIC = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")

# each group holds every entry, by the master's function
MIX = [
    ("two flip-flops", re.compile(r"^DFF"), 2),
    ("a NAND2", re.compile(r"^NAND2x"), 1),
    ("a NOR2", re.compile(r"^NOR2x"), 1),
    ("an AOI22 or OAI22", re.compile(r"^(AOI|OAI)22x"), 1),
    ("an XOR2 or MUX2", re.compile(r"^(XOR2|XNOR2|MUX2)x"), 1),
    ("an inverter", re.compile(r"^INVx"), 1),
    ("a buffer", re.compile(r"^BUFx"), 1),
]


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin = None
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                pin = "-"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner.strip())
                for statement in statements(body):
                    tokens = statement.split()
                    if not tokens or tokens[0] != "-":
                        continue
                    if section == "COMPONENTS":
                        name, master = tokens[1], tokens[2]
                        place = None
                        for i, token in enumerate(tokens):
                            if token in ("PLACED", "FIXED", "COVER") and tokens[i + 1] == "(":
                                place = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5], token)
                        components[name.replace("\\", "")] = {"master": master, "place": place}
                    else:
                        pins = []
                        i = 2
                        while i < len(tokens) and tokens[i] != "+" and tokens[i] != ";":
                            if tokens[i] == "(":
                                pins.append((tokens[i + 1].replace("\\", ""), tokens[i + 2]))
                                i += 4
                            else:
                                i += 1
                        nets[tokens[1].replace("\\", "")] = pins
                section = None
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--plan", help="an ECO plan whose spares are in use and are listed with their nets")
    options = parser.parse_args()

    used = set()
    if options.plan:
        for line in open(options.plan):
            fields = line.split()
            if fields[:1] in (["connect"], ["release"]):
                name = fields[1].strip("{}").replace("\\", "")
                if SPARE.match(name):
                    used.add(name)

    masters = read_lef(options.lef)
    units, components, nets = read_def(options.def_path)
    problems = []

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    tie_nets = {net for net, pins in nets.items()
                if any(inst in components and TIE_MASTER.match(components[inst]["master"]) for inst, _ in pins)}

    def box(name):
        x, y, _orient, _status = components[name]["place"]
        width, height = masters[components[name]["master"]]["size"]
        return x, y, x + round(width * units), y + round(height * units)

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2 / units, (y0 + y1) / 2 / units

    groups = {}
    logic = []
    for name, component in components.items():
        master = component["master"]
        if master not in masters:
            problems.append(f"{name}: master {master} is in no LEF given")
            continue
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
        elif masters[master]["class"].startswith("CORE") and not NOT_LOGIC.match(master) \
                and component["place"] and masters[master]["class"] != "CORE WELLTAP":
            logic.append(name)

    if not groups:
        problems.append("no spare groups")

    report = {"level": options.level, "def": options.def_path, "groups": [], "tie_pairs": []}
    spare_count = 0
    spare_area = 0.0
    centres = []
    for number in sorted(groups):
        cells = []
        points = []
        for name in sorted(groups[number]):
            component = components[name]
            master = component["master"]
            width, height = masters[master]["size"]
            spare_count += 1
            spare_area += width * height
            if component["place"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y, orient, _status = component["place"]
            cells.append({"name": name, "master": master, "x": x / units, "y": y / units, "orient": orient})
            if name in nets:
                problems.append(f"{name} names both a cell and a net")
            points.append(centre(name))

            # a spare that the change uses keeps its clock, and its other pins
            # are the change's
            if name in used:
                cells[-1]["used"] = {pin: pin_net.get((name, pin)) for pin in sorted(masters[master]["pins"])}
                continue

            for pin, direction in masters[master]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and pin == "CLK":
                    if net is None or net in tie_nets:
                        problems.append(f"{name}/{pin} is on no clock")
                elif direction == "INPUT":
                    if net not in tie_nets:
                        problems.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net")
                elif direction == "OUTPUT" and net is not None and not TIE_MASTER.match(master):
                    others = [pair for pair in nets[net] if pair != (name, pin)]
                    if others:
                        problems.append(f"{name}/{pin} drives {net}")

        functions = [master.split("_")[0] for master in (cell["master"] for cell in cells)]
        for label, pattern, count in MIX:
            found = sum(1 for function in functions if pattern.match(function))
            if found < count:
                problems.append(f"group {number:02d} lacks {label}")

        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
        if middle:
            centres.append(middle)
        report["groups"].append({"group": number, "centre": middle, "cells": cells})

    share = 100.0 * spare_count / len(logic) if logic else math.inf
    if not options.min_share <= share <= options.max_share:
        problems.append(f"spares are {share:.2f}% of {len(logic)} logic cells, outside {options.min_share:g}-{options.max_share:g}%")

    farthest = 0.0
    farthest_cell = None
    for name in logic:
        x, y = centre(name)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest:
            farthest = distance
            farthest_cell = name

    # metal-revision tie pairs, hi and lo of one bit abutting in a row
    pairs = {}
    for name in components:
        if fnmatch.fnmatchcase(name, TIE_PAIR):
            match = re.match(r"^(.*)u_tie_(hi|lo)$", name)
            if match:
                pairs.setdefault(match.group(1), {})[match.group(2)] = name
    for bit in sorted(pairs):
        pair = pairs[bit]
        entry = {"bit": bit.rstrip("."), "cells": {}}
        if set(pair) != {"hi", "lo"}:
            problems.append(f"tie pair {bit}u_tie_*: {', '.join(sorted(pair))} only")
        else:
            a, b = sorted((box(pair["hi"]), box(pair["lo"])))
            entry["abutting"] = a[1] == b[1] and a[2] == b[0]
            if not entry["abutting"]:
                problems.append(f"tie pair {bit}u_tie_* does not abut")
        for side, name in sorted(pair.items()):
            x, y, orient, status = components[name]["place"]
            entry["cells"][side] = {"name": name, "x": x / units, "y": y / units, "orient": orient, "status": status}
        report["tie_pairs"].append(entry)

    report["totals"] = {
        "groups": len(groups),
        "cells": spare_count,
        "area_um2": round(spare_area, 4),
        "logic_cells": len(logic),
        "share_percent": round(share, 3),
        "farthest_um": round(farthest, 3),
        "farthest_cell": farthest_cell,
    }
    report["problems"] = problems

    header = f"generated by scripts/spare_map.py --def {options.def_path} --level {options.level}"
    report = {"generated_by": header, **report}
    Path(options.json).parent.mkdir(parents=True, exist_ok=True)
    Path(options.json).write_text(json.dumps(report, indent=1) + "\n")

    lines = [f"# {header}", f"{'group':>5} {'centre x':>9} {'centre y':>9} {'cells':>5}  masters"]
    for group in report["groups"]:
        counts = {}
        for cell in group["cells"]:
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        x, y = group["centre"] or (math.nan, math.nan)
        lines.append(f"{group['group']:>5} {x:>9.2f} {y:>9.2f} {len(group['cells']):>5}  "
                     + " ".join(f"{count}x{master}" for master, count in sorted(counts.items())))
    totals = report["totals"]
    lines.append(f"{totals['groups']} groups, {totals['cells']} cells, {totals['area_um2']:.2f} um2, "
                 f"{totals['share_percent']:.2f}% of {totals['logic_cells']} logic cells, "
                 f"farthest logic cell {totals['farthest_um']:.2f} um from a group centre ({farthest_cell})")
    for group in report["groups"]:
        for cell in group["cells"]:
            if "used" in cell:
                nets_text = " ".join(f"{pin}={net or '-'}" for pin, net in cell["used"].items())
                lines.append(f"used: {cell['name']} {cell['master']} ({cell['x']:.3f} {cell['y']:.3f}) {nets_text}")
    if options.plan:
        missing = used - {cell["name"] for group in report["groups"] for cell in group["cells"]}
        for name in sorted(missing):
            problems.append(f"{name} of the plan is not a placed spare")
        lines.append(f"{len(used)} spares in use by {options.plan}")
    for pair in report["tie_pairs"]:
        places = ", ".join(f"{side} ({cell['x']:.3f} {cell['y']:.3f}) {cell['status']}"
                           for side, cell in pair["cells"].items())
        lines.append(f"tie pair {pair['bit']}: {places}, {'abutting' if pair.get('abutting') else 'NOT abutting'}")
    Path(options.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))

    for problem in problems:
        print(f"spares: {problem}", file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
