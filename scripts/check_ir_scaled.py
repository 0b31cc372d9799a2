#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SUM_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# the maps give volts to 1 uV, so a drop read from them is within 0.5 uV
ROUNDING_V = 2e-6


class Fault(Exception):
    pass


def read_json(path):
    if not Path(path).is_file():
        raise Fault(f"no sign-off report at {path}")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"cannot read {path}: {error}")


def read_toml(path):
    if not Path(path).is_file():
        raise Fault(f"cannot read {path}")
    try:
        return tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"cannot read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Fault(f"{path} has no figure {name}")
    return float(value)


def signoff_drops(report, path):
    """Supply of the analysed corner, from the drop in mV and in %, and each rail's stated drop in mV."""
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Fault(f"{path} has no ir check")
    percent = figure(report, "ir_drop_pct", path)
    millivolts = figure(report, "ir_drop_mv", path)
    if percent <= 0:
        raise Fault(f"{path}: ir_drop_pct is {percent}, so the supply cannot be read from it")
    stated = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"\s*[0-9.eE+-]+ % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at ", item.get("text", ""))
        if not value:
            raise Fault(f"{path}: cannot read the item {item.get('name')}: {item.get('text')!r}")
        stated[found.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in stated:
            raise Fault(f"{path} has no drop/{rail} item")
    return millivolts / percent / 10.0, stated


def read_power(path):
    if not Path(path).is_file():
        raise Fault(f"cannot read {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise Fault(f"{path} does not start with the header of an instance power table")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            instances[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            raise Fault(f"{path}:{number}: cannot read '{line}'")
    if not instances:
        raise Fault(f"{path} lists no instance")
    return instances


def locked_figures(path):
    limits = read_toml(path)
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        raise Fault(f"{path} has no [power] macro_mw")
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Fault(f"{path} has no [limits] ir_drop_pct")
    return stated, float(limit)


def level_load(level, grade):
    """Extra and charged watts of each instance that draws more at the scaled figures."""
    stated, _ = locked_figures(level["limits"])
    for macro, charged in stated.items():
        if macro not in grade:
            raise Fault(f"no scaled figure for {macro}, which {level['limits']} charges at {charged} mW")
    instances = read_power(level["power"])
    load = {}
    for name, (cell, liberty_w) in instances.items():
        if cell in stated:
            load[name] = (cell, (grade[cell] - stated[cell]) * 1e-3, liberty_w + stated[cell] * 1e-3)

    # sign-off charges a hardened block with its own run's power, and the
    # block's extra is that of the macros inside it
    block = level.get("block")
    if block:
        block_report = read_json(block["report"])
        block_name = block_report.get("name")
        block_extra = sum(extra for _, extra, _ in level_load(block, grade).values())
        block_w = figure(block_report, "power_mw", block["report"]) * 1e-3
        tiles = [name for name, (cell, _) in instances.items() if cell == block_name]
        if not tiles:
            raise Fault(f"{level['power']} holds no instance of {block_name}")
        for tile in tiles:
            load[tile] = (block_name, block_extra, block_w)
    if not load:
        raise Fault(f"{level['power']} holds no macro that draws more at the scaled figures")
    return load


def write_load(level, grade, bumps):
    supply, _ = signoff_drops(read_json(level["report"]), level["report"])
    lines = [f"supply\tVDD\t{supply:.6f}", "supply\tVSS\t0"]
    for name, (_, extra, _) in sorted(level_load(level, grade).items()):
        lines.append(f"power\t{name}\t{extra:.6e}")
    if bumps:
        sources = read_toml(bumps).get("power", {}).get("sources", {})
        for rail in RAILS:
            if not sources.get(rail):
                raise Fault(f"{bumps} has no feed points for {rail}")
            for layer, x, y in sources[rail]:
                lines.append(f"source\t{rail}\t{layer}\t{x}\t{y}")
    out = Path(level["extra"]) / "load.tsv"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"ir_scaled: {level['name']}: wrote {out}")


def read_load(path):
    if not Path(path).is_file():
        raise Fault(f"cannot read {path}")
    given = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "power" and len(fields) == 3:
                given[fields[1]] = float(fields[2])
            elif fields[0] not in ("supply", "source"):
                raise ValueError
        except ValueError:
            raise Fault(f"{path}:{number}: cannot read '{line}'")
    return given


def read_voltages(path):
    """Voltage of each node of a map, keyed by instance, terminal, layer and place."""
    if not Path(path).is_file():
        raise Fault(f"cannot read {path}")
    nodes = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Fault(f"{path} does not start with the header of a voltage map")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError
                float(row[3]), float(row[4])
                nodes[tuple(row[:5])] = float(row[5])
            except ValueError:
                raise Fault(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not nodes:
        raise Fault(f"{path} holds no node")
    return nodes


def read_segments(path):
    if not Path(path).is_file():
        raise Fault(f"cannot read {path}")
    segments = set()
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CURRENT_HEADER:
            raise Fault(f"{path} does not start with the header of a current map")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(CURRENT_HEADER):
                    raise ValueError
                [float(value) for value in row[1:3] + row[4:7]]
            except ValueError:
                raise Fault(f"{path}:{number}: cannot read '{','.join(row)}'")
            segments.add(",".join(row[:6]))
    if not segments:
        raise Fault(f"{path} holds no segment")
    return segments


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def place(node):
    instance, _, _, x, y = node
    name = instance.replace("\\", "")
    return f"{name} ({float(x):.3f}, {float(y):.3f})"


def check_level(level, grade, faults):
    name = level["name"]
    report = read_json(level["report"])
    supply, stated = signoff_drops(report, level["report"])
    _, limit = locked_figures(level["limits"])
    load = level_load(level, grade)
    share = max(extra / charged for _, extra, charged in load.values())
    print(f"ir_scaled: {name}: {supply:.3f} V supply, {sum(extra for _, extra, _ in load.values()) * 1e3:.3f} mW "
          f"of extra power in {len(load)} instances, each at most {share:.4f} of its charged power")

    # the extra solve must have had this load, on the layout that sign-off judged
    given = read_load(Path(level["extra"]) / "load.tsv")
    for instance, (_, extra, _) in load.items():
        if abs(given.pop(instance, 0.0) - extra) > 1e-9:
            raise Fault(f"{name}: the extra solve did not give {instance} {extra * 1e3:.3f} mW")
    if given:
        raise Fault(f"{name}: the extra solve loaded {len(given)} instances that draw no extra power")
    if level.get("def"):
        inputs = {Path(key).name: value for key, value in report.get("inputs", {}).items()}
        digest = inputs.get(Path(level["def"]).name)
        if digest is None:
            raise Fault(f"{level['report']} names no input {Path(level['def']).name}")
        if digest != sha256(level["def"]):
            raise Fault(f"{level['def']} is not the layout that {level['report']} judged")

    worst = {}
    for rail in RAILS:
        signoff = read_voltages(Path(level["run"]) / "ir" / f"{rail}.voltage.csv")
        extra = read_voltages(Path(level["extra"]) / f"{rail}.voltage.csv")
        if signoff.keys() != extra.keys():
            differing = len(signoff.keys() ^ extra.keys())
            raise Fault(f"{name} {rail}: the extra solve and sign-off's voltage map differ in {differing} nodes")
        if read_segments(Path(level["run"]) / "ir" / f"{rail}.current.csv") != \
                read_segments(Path(level["extra"]) / f"{rail}.current.csv"):
            raise Fault(f"{name} {rail}: the extra solve and sign-off's current map differ in their segments")

        def drop(volts):
            return volts if rail == "VSS" else supply - volts

        signoff_worst = max(signoff, key=lambda node: drop(signoff[node]))
        if abs(drop(signoff[signoff_worst]) * 1e3 - stated[rail]) > 0.01:
            raise Fault(f"{name} {rail}: the voltage map's worst drop is {drop(signoff[signoff_worst]) * 1e3:.3f} mV "
                        f"and the report's {stated[rail]:.3f} mV, so they are not of one run")

        # an instance's extra current is a fixed share of the current that
        # sign-off charged it, spread over the same nodes, so on the same grid
        # the extra drop is at most that share of sign-off's drop at every node
        for node in signoff:
            if drop(extra[node]) > share * drop(signoff[node]) + ROUNDING_V:
                raise Fault(f"{name} {rail}: the extra drop {drop(extra[node]) * 1e3:.4f} mV at {place(node)} is "
                            f"above {share:.4f} of sign-off's {drop(signoff[node]) * 1e3:.4f} mV, so the extra "
                            f"solve does not match sign-off's grid")

        extra_worst = max(extra, key=lambda node: drop(extra[node]))
        scaled = {node: drop(signoff[node]) + drop(extra[node]) for node in signoff}
        scaled_worst = max(scaled, key=scaled.get)
        percent = scaled[scaled_worst] / supply * 100
        bound = drop(signoff[signoff_worst]) * (1 + share) / supply * 100
        print(f"ir_scaled: {name} {rail}: sign-off {drop(signoff[signoff_worst]) / supply * 100:.3f}% at "
              f"{place(signoff_worst)}, the extra current alone {drop(extra[extra_worst]) / supply * 100:.3f}% at "
              f"{place(extra_worst)}")
        print(f"ir_scaled: {name} {rail}: scaled {percent:.3f}% ({scaled[scaled_worst] * 1e3:.3f} mV) at "
              f"{place(scaled_worst)}, at most {limit:g}% (share bound {bound:.3f}%)")
        if percent > limit:
            faults.append(f"{name} {rail}: drop at the scaled macro power is {percent:.3f}%, above {limit:g}%")
        worst[rail] = percent
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, metavar="RUN", help="the tile's sign-off run folder")
    parser.add_argument("--top", required=True, metavar="RUN", help="the top's sign-off run folder")
    parser.add_argument("--tile-extra", required=True, metavar="DIR", help="the tile's extra solve")
    parser.add_argument("--top-extra", required=True, metavar="DIR", help="the top's extra solve")
    parser.add_argument("--tile-limits", default="signoff/dpu_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dpu_cluster.limits.toml")
    parser.add_argument("--tile-def", help="the tile's routed DEF that the extra current was solved on")
    parser.add_argument("--top-def", help="the top's routed DEF that the extra current was solved on")
    parser.add_argument("--bumps", default="signoff/dpu_cluster.bumps.toml", help="the top's feed points")
    parser.add_argument("--macro-mw", nargs="+", required=True, metavar="MACRO=MW",
                        help="each macro's power at the scaled clock")
    parser.add_argument("--write-load", action="store_true",
                        help="only write each level's load.tsv for scripts/ir_extra.tcl")
    args = parser.parse_args()

    grade = {}
    for entry in args.macro_mw:
        found = re.match(r"(\w+)=([0-9.]+)$", entry)
        if not found:
            parser.error(f"cannot read --macro-mw {entry}")
        grade[found.group(1)] = float(found.group(2))

    tile = {"name": "dpu_tile", "run": args.tile, "extra": args.tile_extra, "limits": args.tile_limits,
            "def": args.tile_def}
    top = {"name": "dpu_cluster", "run": args.top, "extra": args.top_extra, "limits": args.top_limits,
           "def": args.top_def, "block": tile}
    for level in (tile, top):
        level["report"] = str(Path(level["run"]) / "report.json")
        level["power"] = str(Path(level["run"]) / "power" / "instances.tsv")

    faults = []
    try:
        if args.write_load:
            write_load(tile, grade, None)
            write_load(top, grade, args.bumps)
            return
        worst = {level["name"]: check_level(level, grade, faults) for level in (tile, top)}
    except Fault as fault:
        print(f"ir_scaled: {fault}")
        print("ir_scaled: FAILED")
        sys.exit(1)

    for rail in RAILS:
        total = worst["dpu_tile"][rail] + worst["dpu_cluster"][rail]
        print(f"ir_scaled: {rail}: {worst['dpu_tile'][rail]:.3f} + {worst['dpu_cluster'][rail]:.3f} = {total:.3f}% "
              f"(at most {SUM_LIMIT_PCT:g}%)")
        if total > SUM_LIMIT_PCT:
            faults.append(f"{rail}: drops of the levels at the scaled macro power add to {total:.3f}%, "
                          f"above {SUM_LIMIT_PCT:g}%")
    for text in faults:
        print(f"ir_scaled: {text}")
    if faults:
        print(f"ir_scaled: FAILED, {len(faults)} faults")
        sys.exit(1)
    print("ir_scaled: passed")


if __name__ == "__main__":
    main()
