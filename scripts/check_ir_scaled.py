#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SUM_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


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
        # a grade's run is named after its configuration, the cell after the level
        block_name = block["name"]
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


def check_level(level, grade, faults):
    name = level["name"]
    report = read_json(level["report"])
    supply, stated = signoff_drops(report, level["report"])
    _, limit = locked_figures(level["limits"])
    load = level_load(level, grade)
    share = max(extra / charged for _, extra, charged in load.values())
    print(f"ir_scaled: {name}: {supply:.3f} V supply, {sum(extra for _, extra, _ in load.values()) * 1e3:.3f} mW "
          f"of extra power in {len(load)} instances, each at most {share:.4f} of its charged power")

    # the grid is a resistive network fed at fixed points, so every node's drop
    # is a sum of the sinks' currents with weights that are never negative. at
    # the scaled figures no sink draws more than (1 + share) times what sign-off
    # charged it, so no node drops more than (1 + share) times sign-off's worst
    worst = {}
    for rail in RAILS:
        signoff_pct = stated[rail] / supply / 10.0
        percent = signoff_pct * (1 + share)
        print(f"ir_scaled: {name} {rail}: sign-off {signoff_pct:.3f}% ({stated[rail]:.3f} mV), at the scaled "
              f"macro power at most {percent:.3f}% (limit {limit:g}%)")
        if percent > limit:
            faults.append(f"{name} {rail}: drop at the scaled macro power is up to {percent:.3f}%, above {limit:g}%")
        worst[rail] = percent
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, metavar="RUN", help="the tile's sign-off run folder")
    parser.add_argument("--top", required=True, metavar="RUN", help="the top's sign-off run folder")
    parser.add_argument("--tile-limits", default="signoff/dpu_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dpu_cluster.limits.toml")
    parser.add_argument("--macro-mw", nargs="+", required=True, metavar="MACRO=MW",
                        help="each macro's power at the scaled clock")
    args = parser.parse_args()

    grade = {}
    for entry in args.macro_mw:
        found = re.match(r"(\w+)=([0-9.]+)$", entry)
        if not found:
            parser.error(f"cannot read --macro-mw {entry}")
        grade[found.group(1)] = float(found.group(2))

    tile = {"name": "dpu_tile", "run": args.tile, "limits": args.tile_limits}
    top = {"name": "dpu_cluster", "run": args.top, "limits": args.top_limits, "block": tile}
    for level in (tile, top):
        level["report"] = str(Path(level["run"]) / "report.json")
        level["power"] = str(Path(level["run"]) / "power" / "instances.tsv")

    faults = []
    try:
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
