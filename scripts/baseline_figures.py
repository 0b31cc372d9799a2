#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ("internal", "switching", "leakage")

# cell classes in order of precedence, each with the power group it belongs to
CLASSES = [
    ("spares", "spare cells (spare_g*)", "combinational logic"),
    ("ties", "tie cells (TIEHI, TIELO)", "combinational logic"),
    ("clock_gates", "clock gates (ICG)", "clock network"),
    ("clock_tree", "clock tree buffers and inverters", "clock network"),
    ("hold", "hold buffers", "combinational logic"),
    ("registers", "registers", "registers"),
    ("port_buffers", "input port buffers", "combinational logic"),
    ("setup_repair", "setup repair buffers and rebuilt logic", "combinational logic"),
    ("drv_repair", "slew and load repair buffers", "combinational logic"),
    ("resized", "logic resized in layout", "combinational logic"),
    ("logic", "logic as synthesized", "combinational logic"),
]
PHYSICAL = [("taps", "tap cells"), ("decaps", "decap cells"), ("fill", "fill cells")]
GROUPS = ("clock network", "registers", "combinational logic")
CLASS_GROUP = {key: group for key, _, group in CLASSES}
CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
# the tree's own cells, and the tile's buffers that feed the memories' clock
# gates from the tree's second level (flow/macro_clock.tcl)
CLOCK_TREE_NAME = re.compile(r"^((clkbuf|clkload|clkinv|clone_clk)_|macro_clkbuf\d+$)")
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
SETUP_NAME = re.compile(r"^(rebuffer|split|remap|clone|gate_clone)\d+$")
DRV_NAME = re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$")


class Fault(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"{what} is missing: {path}")
    return path


def read_json(path, what):
    try:
        return json.loads(need_file(path, what).read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        return tomllib.loads(need_file(path, "sign-off configuration").read_text())
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(need_file(path, "LEF").read_text().splitlines(), 1):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                found = re.match(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line.strip())
                if not found:
                    raise Fault(f"{path}:{number}: cannot read {line.strip()!r}")
                sizes[macro] = float(found.group(1)) * float(found.group(2))
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    if not sizes:
        raise Fault(f"no MACRO with a SIZE in {' '.join(map(str, paths))}")
    return sizes


def read_def(path):
    text = need_file(path, "routed DEF").read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path} has no COMPONENTS section")
    instances = {}
    for line in section.group(2).splitlines():
        line = line.strip()
        if not line.startswith("- "):
            if line.startswith("+") or not line:
                continue
            raise Fault(f"{path}: cannot read the component line {line!r}")
        words = line.split()
        if len(words) < 3:
            raise Fault(f"{path}: cannot read the component line {line!r}")
        instances[plain(words[1])] = words[2]
    if len(instances) != int(section.group(1)):
        raise Fault(f"{path} states {section.group(1)} components and lists {len(instances)}")
    return instances


def read_netlist(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in need_file(path, "synthesized netlist").read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[plain(found.group(2))] = found.group(1)
    if not masters:
        raise Fault(f"no cell instances in {path}")
    return masters


def classify(name, master, synthesized):
    """Returns (class, kind) where kind is cell, physical or macro, or None."""
    cell = STD_CELL.match(master)
    if not cell:
        return "macro", "macro"
    base = cell.group(1)
    if base.startswith("TAPCELL"):
        return "taps", "physical"
    if base.startswith("DECAP"):
        return "decaps", "physical"
    if base.startswith("FILLER"):
        return "fill", "physical"
    if name.startswith("spare_g"):
        return "spares", "cell"
    if base.startswith(("TIEHI", "TIELO")):
        return "ties", "cell"
    if base.startswith("ICG"):
        return "clock_gates", "cell"
    if CLOCK_TREE_NAME.match(name):
        return "clock_tree", "cell"
    if HOLD_NAME.match(name):
        return "hold", "cell"
    if REGISTER_MASTER.match(base):
        return "registers", "cell"
    if PORT_BUFFER_NAME.match(name):
        return "port_buffers", "cell"
    if SETUP_NAME.match(name):
        return "setup_repair", "cell"
    if DRV_NAME.match(name):
        return "drv_repair", "cell"
    if name in synthesized:
        return ("logic" if synthesized[name] == master else "resized"), "cell"
    return None, None


def read_power(path):
    lines = need_file(path, "sign-off power table").read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Fault(f"{path}: the header is not {' '.join(POWER_HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Fault(f"{path}:{number}: cannot read {line!r}")
        table[plain(fields[0])] = (fields[1], dict(zip(KINDS, values[:3])))
    return table


def read_tile_hold(lines, path):
    total = None
    categories = {}
    details = []
    for number, line in lines:
        found = re.match(r"hold (\w+): (\S+) has (\d+) hold buffers, (\d+) from .* and (\d+) from the post-route stage,", line)
        if found:
            total = int(found.group(3))
            continue
        found = re.match(r"hold \w+: ([^:]+): (\d+) hold buffers, [0-9.]+%$", line)
        if found:
            categories[found.group(1)] = int(found.group(2))
            continue
        found = re.match(r"hold \w+: ([^:]+): (.+?): (\d+) hold buffers serving (\d+) endpoints,", line)
        if found:
            details.append((found.group(1), found.group(2), int(found.group(3))))
            continue
        raise Fault(f"{path}:{number}: cannot read {line!r}")
    if total is None:
        raise Fault(f"{path} has no line with the count of hold buffers")
    if sum(categories.values()) != total:
        raise Fault(f"{path}: the paths add up to {sum(categories.values())} hold buffers of {total}")
    rows = []
    for category, count in categories.items():
        rows.append({"path": category, "buffers": count, "endpoints": None})
        for detail in details:
            if detail[0] == category:
                rows.append({"path": f"{category}: {detail[1]}", "buffers": detail[2], "endpoints": None, "detail": True})
    return total, rows


def read_top_hold(lines, path):
    total = None
    rows = []
    for number, line in lines:
        found = re.match(r"hold \w+: (\d+) hold buffers, registers clocked at", line)
        if found:
            total = int(found.group(1))
            continue
        found = re.match(r"hold \w+: ([^:]+): (\d+) endpoints, (\d+) hold buffers, slack", line)
        if found:
            rows.append({"path": found.group(1), "buffers": int(found.group(3)), "endpoints": int(found.group(2))})
            continue
        raise Fault(f"{path}:{number}: cannot read {line!r}")
    if total is None:
        raise Fault(f"{path} has no line with the count of hold buffers")
    return total, rows


def read_hold(path):
    lines = [(number, line) for number, line in enumerate(need_file(path, "hold report").read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise Fault(f"{path} is empty")
    if re.match(r"hold \w+: \S+ has \d+ hold buffers", lines[0][1]):
        return "each buffer counts once, with the first path it serves", *read_tile_hold(lines, path)
    return "a buffer on the worst hold paths of several groups counts in each", *read_top_hold(lines, path)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Fault(f"{path} has no figure {name}")
    return float(value)


def check_items(report, check, path):
    items = report.get("checks", {}).get(check, {}).get("items")
    if not items:
        raise Fault(f"{path} has no items of the check {check}")
    return items


def stated_macro_power(config_path, block_reports):
    """Power that sign-off adds to each instance of a macro, in mW, with where it comes from."""
    stated = {}
    todo = [Path(config_path)]
    seen = set()
    while todo:
        path = todo.pop()
        if path in seen:
            continue
        seen.add(path)
        config = read_toml(path)
        includes = config.get("include", [])
        todo.extend(Path(name) for name in ([includes] if isinstance(includes, str) else includes))
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            stated[master] = (float(value), f"power.macro_mw in {path}")
    for master, report_path in block_reports.items():
        if master not in stated:
            report = read_json(report_path, f"sign-off report of {master}")
            stated[master] = (figure(report, "power_mw", report_path), f"power_mw of its own run, {report_path}")
    return stated


def rail_drop(run, rail):
    path = need_file(run / "ir" / f"{rail}.log", f"IR log of {rail}")
    text = path.read_text()
    values = {}
    for key, label in (("supply_v", "Supply voltage"), ("average_v", "Average IR drop"), ("worst_v", "Worstcase IR drop")):
        found = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+)\s*V\s*$", text, re.M)
        if not found:
            raise Fault(f"{path} has no line '{label}'")
        values[key] = float(found.group(1))
    return values


def gather(args):
    run = Path(args.run)
    report_path = run / "report.json"
    report = read_json(report_path, "sign-off report")
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise Fault(f"{report_path} says {report.get('verdict')}, not a signed-off build")

    sizes = read_lefs(args.lef)
    instances = read_def(args.def_file)
    synthesized = read_netlist(args.netlist)
    found = {name: classify(name, master, synthesized) for name, master in instances.items()}
    unclassified = [f"{name} ({instances[name]})" for name, (key, _) in sorted(found.items()) if key is None]
    if unclassified:
        raise Fault(f"{len(unclassified)} instances of {args.def_file} fall in no class:\n  " + "\n  ".join(unclassified))
    unsized = sorted({master for master in instances.values() if master not in sizes})
    if unsized:
        raise Fault(f"no LEF gives the size of {' '.join(unsized)}")

    power = read_power(run / "power" / "instances.tsv")
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise Fault(f"{args.def_file} and the power table of {run} differ: {len(missing)} instances without power "
                    f"({' '.join(missing[:5])}), {len(extra)} not in the DEF ({' '.join(extra[:5])})")

    keys = [key for key, _, _ in CLASSES] + [key for key, _ in PHYSICAL]
    classes = {key: {"cells": 0, "area_um2": 0.0, **{kind: 0.0 for kind in KINDS}} for key in keys}
    groups = {group: {k: 0.0 for k in KINDS} for group in GROUPS}
    vt_leakage = {vt: {"cells": 0, "leakage_mw": 0.0} for vt in VT_NAMES.values()}
    macros = {}
    hold_areas = []
    for name, master in sorted(instances.items()):
        key, kind = found[name]
        values = power[name][1]
        if power[name][0] != master:
            raise Fault(f"{name} is a {master} in the DEF and a {power[name][0]} in the power table")
        if kind == "macro":
            entry = macros.setdefault(master, {"instances": 0, "area_um2": 0.0, **{k: 0.0 for k in KINDS}})
            entry["instances"] += 1
            entry["area_um2"] += sizes[master]
            for k in KINDS:
                entry[k] += values[k] * 1e3
            continue
        entry = classes[key]
        entry["cells"] += 1
        entry["area_um2"] += sizes[master]
        for k in KINDS:
            entry[k] += values[k] * 1e3
        if key == "hold":
            hold_areas.append(sizes[master])
        if kind == "physical":
            continue

        # spare registers hang on the clock tree and count with the registers
        base, vt = STD_CELL.match(master).groups()
        group = "registers" if key == "spares" and REGISTER_MASTER.match(base) else CLASS_GROUP[key]
        for k in KINDS:
            groups[group][k] += values[k] * 1e3
        vt_leakage[VT_NAMES[vt]]["cells"] += 1
        vt_leakage[VT_NAMES[vt]]["leakage_mw"] += values["leakage"] * 1e3

    cells = [key for key, _, _ in CLASSES]
    cell_count = sum(classes[key]["cells"] for key in cells)
    cell_area = sum(classes[key]["area_um2"] for key in cells)
    placed = figure(report, "placed_cells", report_path)
    if cell_count != placed:
        raise Fault(f"the classes hold {cell_count} cells and sign-off places {placed:.0f}")

    # hold buffers by path, at the mean area of the level's hold buffers
    hold_rule, hold_total, hold_rows = read_hold(args.hold)
    if hold_total != classes["hold"]["cells"]:
        raise Fault(f"{args.hold} counts {hold_total} hold buffers and {args.def_file} has {classes['hold']['cells']}")
    mean_hold = sum(hold_areas) / len(hold_areas) if hold_areas else 0.0
    for row in hold_rows:
        row["area_um2"] = row["buffers"] * mean_hold

    # macros: what Liberty charges plus what sign-off adds to each instance
    stated = stated_macro_power(args.config, dict(item.split("=", 1) for item in args.block_report))
    liberty_macro = 0.0
    stated_total = 0.0
    for master, entry in macros.items():
        if master not in stated:
            raise Fault(f"no stated power for the macro {master} in {args.config} or a block report")
        entry["stated_mw_each"], entry["stated_from"] = stated[master]
        entry["stated_mw"] = entry["stated_mw_each"] * entry["instances"]
        entry["liberty_mw"] = sum(entry[k] for k in KINDS)
        liberty_macro += entry["liberty_mw"]
        stated_total += entry["stated_mw"]
    macro_figure = figure(report, "macro_power_mw", report_path)
    if abs(liberty_macro + stated_total - macro_figure) > 1e-6 * max(1.0, macro_figure):
        raise Fault(f"the macros' Liberty power {liberty_macro:.6f} mW and stated {stated_total:.6f} mW do not "
                    f"add up to sign-off's macro_power_mw {macro_figure:.6f}")

    power_mw = figure(report, "power_mw", report_path)
    table_mw = sum(sum(values.values()) for _, values in power.values()) * 1e3
    if abs(table_mw + stated_total - power_mw) > 1e-6 * power_mw:
        raise Fault(f"{run}/power/instances.tsv gives {table_mw:.6f} mW and the stated macros {stated_total:.6f} mW, "
                    f"sign-off's power_mw is {power_mw:.6f}")

    corner = None
    for item in check_items(report, "power", report_path):
        found = re.match(r"[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            corner = {"workload": found.group(1), "mode": found.group(2), "corner": found.group(3)}
    if not corner:
        raise Fault(f"{report_path}: the power check states no corner")

    groups["macros"] = {k: sum(entry[k] for entry in macros.values()) for k in KINDS}
    groups["macros"]["stated"] = stated_total

    timing = []
    for name, value in sorted(report.get("figures", {}).items()):
        found = re.match(r"setup_slack_(\w+)_([A-Z]+)_ns$", name)
        if found:
            hold_name = f"hold_slack_{found.group(1)}_{found.group(2)}_ns"
            timing.append({"mode": found.group(1), "corner": found.group(2), "setup_ns": value,
                           "hold_ns": figure(report, hold_name, report_path)})
    timing.sort(key=lambda row: (row["mode"] != "func", row["mode"], CORNER_ORDER.get(row["corner"], 3), row["corner"]))
    if not timing:
        raise Fault(f"{report_path} has no setup slack by mode and corner")

    rails = []
    for item in check_items(report, "ir", report_path):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not found:
            continue
        text = re.match(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (.+)$", item.get("text", ""))
        if not text:
            raise Fault(f"{report_path}: cannot read the item {item['name']}: {item.get('text')!r}")
        rails.append({"rail": found.group(1), "status": item.get("status"), "drop_pct": float(text.group(1)),
                      "limit_pct": float(text.group(2)), "drop_mv": float(text.group(3)), "at": text.group(4),
                      **rail_drop(run, found.group(1))})
    if {rail["rail"] for rail in rails} != {"VDD", "VSS"}:
        raise Fault(f"{report_path} gives the drop of {' '.join(r['rail'] for r in rails) or 'no rail'}, not VDD and VSS")

    return {
        "level": args.level,
        "made_by": args.made_by,
        "sources": {"run": str(run), "def": str(args.def_file), "netlist": str(args.netlist), "hold": str(args.hold),
                    "config": str(args.config)},
        "classes": [{"class": key, "label": label, "group": group, **classes[key]} for key, label, group in CLASSES],
        "physical": [{"class": key, "label": label, **classes[key]} for key, label in PHYSICAL],
        "totals": {"cells": cell_count, "area_um2": cell_area},
        "hold_paths": {"rule": hold_rule, "total": hold_total, "mean_area_um2": mean_hold, "rows": hold_rows},
        "macros": [{"master": master, **entry} for master, entry in sorted(macros.items())],
        "utilisation": {name: figure(report, name, report_path)
                        for name in ("utilisation_pct", "cell_area_um2", "core_area_um2", "macro_area_um2", "placed_cells")},
        "timing": {"rows": timing, "setup_ns": figure(report, "setup_slack_ns", report_path),
                   "hold_ns": figure(report, "hold_slack_ns", report_path)},
        "power": {"at": corner, "groups": groups, "total_mw": power_mw,
                  "signoff": {name: figure(report, name, report_path) for name in
                              ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                               "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")}},
        "leakage_by_vt": vt_leakage,
        "ir": {"rails": rails, "notes": report["checks"]["ir"].get("notes", [])},
    }


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.4f}"


def uw(value_mw):
    return f"{value_mw * 1e3:.3f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def render(data):
    out = [f".. generated by {data['made_by']}\n\n", heading(f"{data['level']} baseline figures", "=")]
    out.append(f"The figures are those of the sign-off run in ``{data['sources']['run']}`` on the layout "
               f"``{data['sources']['def']}``.\n\n")

    out.append(heading("Cells and area", "-"))
    rows = []
    for entry in data["classes"]:
        total = sum(entry[k] for k in KINDS)
        rows.append([entry["label"], entry["cells"], f"{entry['area_um2']:.3f}", mw(total)])
    rows.append(["total", data["totals"]["cells"], f"{data['totals']['area_um2']:.3f}",
                 mw(sum(sum(e[k] for k in KINDS) for e in data["classes"]))])
    out.append(table(["Class", "Cells", "Area (um2)", "Power (mW)"], rows))
    out.append("\nEvery instance of the DEF falls in exactly one class. A class takes the cells of the rules "
               "above it first, so spare ties count as spares and hold buffers are never logic. Logic resized "
               "in layout has a master other than the synthesized one, a change of threshold voltage included.\n\n")
    rows = [[entry["label"], entry["cells"], f"{entry['area_um2']:.3f}"] for entry in data["physical"]]
    out.append(table(["Physical cells (not in the total)", "Cells", "Area (um2)"], rows))
    out.append("\n")

    hold = data["hold_paths"]
    out.append(heading("Hold buffers by path", "-"))
    out.append(f"The counts are those of the hold report ``{data['sources']['hold']}``, where {hold['rule']}. "
               f"The area of each path is its count at the mean area of the level's {hold['total']} hold buffers "
               f"({hold['mean_area_um2']:.5f} um2), since the report does not name the buffers.\n\n")
    rows = [[("  " if row.get("detail") else "") + row["path"], row["buffers"],
             "" if row["endpoints"] is None else row["endpoints"], f"{row['area_um2']:.3f}"] for row in hold["rows"]]
    rows.append(["all hold buffers of the layout", hold["total"], "", f"{hold['total'] * hold['mean_area_um2']:.3f}"])
    out.append(table(["Path", "Buffers", "Endpoints", "Area (um2)"], rows))
    listed = sum(row["buffers"] for row in hold["rows"] if not row.get("detail"))
    if listed != hold["total"]:
        out.append(f"\nThe paths list {listed} buffers of the {hold['total']} in the layout.\n")
    out.append("\n")

    out.append(heading("Macros", "-"))
    rows = [[m["master"], m["instances"], f"{m['area_um2']:.3f}", mw(m["liberty_mw"]), mw(m["stated_mw_each"]),
             mw(m["stated_mw"])] for m in data["macros"]]
    out.append(table(["Macro", "Instances", "Area (um2)", "Liberty (mW)", "Stated each (mW)", "Stated (mW)"], rows))
    out.append("\nThe Liberty copies that power analysis reads carry no internal power or leakage, so Liberty "
               "charges only the switching of the nets that the macros drive. Sign-off adds the stated figure to "
               "each instance:\n\n")
    for m in data["macros"]:
        out.append(f"- ``{m['master']}``: {m['stated_from']}\n")
    out.append("\n")

    util = data["utilisation"]
    out.append(heading("Utilization", "-"))
    out.append(table(["Figure", "Value"], [
        ["utilisation_pct", f"{util['utilisation_pct']:.3f}"], ["cell_area_um2", f"{util['cell_area_um2']:.3f}"],
        ["core_area_um2", f"{util['core_area_um2']:.3f}"], ["macro_area_um2", f"{util['macro_area_um2']:.3f}"],
        ["placed_cells", f"{util['placed_cells']:.0f}"]]))
    out.append(f"\nThe classes above add up to {data['totals']['area_um2']:.3f} um2 of LEF area against "
               f"sign-off's cell_area_um2 of {util['cell_area_um2']:.3f} um2.\n\n")

    timing = data["timing"]
    out.append(heading("Timing", "-"))
    rows = [[row["mode"], row["corner"], f"{row['setup_ns'] * 1e3:.1f}", f"{row['hold_ns'] * 1e3:.1f}"]
            for row in timing["rows"]]
    rows.append(["worst", "", f"{timing['setup_ns'] * 1e3:.1f}", f"{timing['hold_ns'] * 1e3:.1f}"])
    out.append(table(["Mode", "Corner", "Setup slack (ps)", "Hold slack (ps)"], rows))
    out.append("\n")

    power = data["power"]
    at = power["at"]
    out.append(heading("Power", "-"))
    out.append(f"Power is at corner {at['corner']}, mode {at['mode']}, on the workload {at['workload']}, with the "
               f"activity and extracted parasitics that sign-off reads. It totals {mw(power['total_mw'])} mW.\n\n")
    rows = []
    for group in GROUPS + ("macros",):
        values = power["groups"][group]
        stated = values.get("stated", 0.0)
        rows.append([group, mw(values["switching"]), mw(values["internal"]), uw(values["leakage"]), mw(stated),
                     mw(sum(values[k] for k in KINDS) + stated)])
    sums = {k: sum(power["groups"][g][k] for g in power["groups"]) for k in KINDS}
    rows.append(["total", mw(sums["switching"]), mw(sums["internal"]), uw(sums["leakage"]),
                 mw(power["groups"]["macros"]["stated"]), mw(power["total_mw"])])
    out.append(table(["Group", "Switching (mW)", "Internal (mW)", "Leakage (uW)", "Stated (mW)", "Total (mW)"], rows))
    signoff = power["signoff"]
    out.append("\nThe clock network holds the clock tree and the clock gates. Registers include the spare registers, "
               "which the clock tree reaches, and combinational logic holds every other cell. Sign-off's own split "
               "follows for comparison.\n\n")
    out.append(table(["Sign-off figure", "mW"], [[name, mw(value)] for name, value in signoff.items()]))
    out.append("\n")

    out.append(heading("Leakage by threshold voltage", "-"))
    rows = [[vt, entry["cells"], uw(entry["leakage_mw"])] for vt, entry in data["leakage_by_vt"].items()]
    rows.append(["total", sum(e["cells"] for e in data["leakage_by_vt"].values()),
                 uw(sum(e["leakage_mw"] for e in data["leakage_by_vt"].values()))])
    out.append(table(["Vt", "Cells", "Leakage (uW)"], rows))
    out.append(f"\nLeakage is at corner {at['corner']}. Physical cells and macros are left out.\n\n")

    out.append(heading("IR drop", "-"))
    rows = [[r["rail"], f"{r['drop_pct']:.3f}", f"{r['drop_mv']:.2f}", f"{r['average_v'] * 1e3:.3f}",
             f"{r['limit_pct']:.1f}", r["at"]] for r in data["ir"]["rails"]]
    out.append(table(["Rail", "Worst (%)", "Worst (mV)", "Average (mV)", "Limit (%)", "Worst at"], rows))
    for note in data["ir"]["notes"]:
        out.append(f"\nSign-off describes the analysis as \"{note}\".\n")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="cells, area, timing, power and IR drop of a signed-off level by class")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold", required=True, help="hold report of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--block-report", nargs="*", default=[], metavar="MASTER=REPORT")
    parser.add_argument("--made-by", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        data = gather(args)
    except Fault as fault:
        print(f"baseline figures of {args.level}: {fault}", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.level}.rst").write_text(render(data))
    (out / f"{args.level}.json").write_text(json.dumps(data, indent=1) + "\n")
    print(f"{out}/{args.level}.rst: {data['totals']['cells']} cells, {data['totals']['area_um2']:.3f} um2, "
          f"{data['power']['total_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
