#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import Pending  # noqa: E402

LIMIT_PCT = 2.0
ROUNDING = 0.001


def drops(report_path):
    report = json.loads(Path(report_path).read_text())
    ir = report.get("checks", {}).get("ir", {})
    worst = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        worst = report.get("figures", {}).get("ir_drop_pct")
    nets = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if found and value:
            nets[found.group(1)] = float(value.group(1))
    if worst is None and nets:
        worst = max(nets.values())
    return report.get("name", report_path), worst, nets


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        for check in report.get("checks", {}).values():
            entry = check.get("figures", {}).get(name)
            if isinstance(entry, dict) and entry.get("value") is not None:
                return entry["value"]
    return value


def instances(netlist, cell):
    return len(re.findall(rf"^\s*{re.escape(cell)}\s+(?:\\\S+|\w+)\s*\(", netlist, re.M))


# the top's power analysis charges each tile with the power of the tile's own
# run, so the top's macro power must cover the buffer macros and every tile, or
# its drop comes from a fraction of the real current
def tile_power(args, block_path, top_path, pending):
    block_report = json.loads(Path(block_path).read_text())
    top_report = json.loads(Path(top_path).read_text())
    if not block_report.get("name"):
        pending.fail(f"{block_path} names no design")
        return
    # a grade's run is named after its configuration, the cell after the level
    block = args.block
    top = top_report.get("name", top_path)
    for path in (args.netlist, args.macros, args.limits):
        if not Path(path).is_file():
            pending.fail(f"cannot read {path}")
            return
    netlist = Path(args.netlist).read_text(errors="replace")
    stated = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})

    buffers = 0.0
    for line in Path(args.macros).read_text().splitlines():
        if not line.split():
            continue
        name = line.split()[0]
        count = instances(netlist, name)
        each = stated.get(name, 0.0)
        print(f"ir_sum: {top}: {count} {name} at {each:.3f} mW, from {args.netlist} and {args.limits}")
        buffers += count * each

    tiles = instances(netlist, block)
    if not tiles:
        pending.fail(f"{args.netlist} holds no instance of {block}")
        return
    tile_mw = figure(block_report, "power_mw")
    if not tile_mw or tile_mw <= 0:
        pending.fail(f"{block}: power_mw is missing or zero in {block_path}")
        return
    macro_mw = figure(top_report, "macro_power_mw")
    if macro_mw is None:
        pending.fail(f"{top}: no macro_power_mw in {top_path}")
        return

    needed = buffers + tiles * tile_mw
    if macro_mw < needed * (1 - ROUNDING):
        pending.fail(f"{top}: macro power {macro_mw:.3f} mW is below {buffers:.3f} mW of buffer macros "
                     f"and {tiles} tiles of {tile_mw:.3f} mW ({needed:.3f} mW)")
        return
    print(f"ir_sum: each of {tiles} tiles carries {tile_mw:.3f} mW in the top's analysis (macro power {macro_mw:.3f} mW)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--netlist", default="build/dpu_cluster/synth/dpu_cluster.v", help="the top's netlist")
    parser.add_argument("--block", default="dpu_tile", help="the tile's cell in the top's netlist")
    parser.add_argument("--macros", default="build/macros/dpu_cluster.macros", help="the top's macro list")
    parser.add_argument("--limits", default="signoff/dpu_cluster.limits.toml", help="the top's limits")
    parser.add_argument("reports", nargs="+", metavar="REPORT", help="the tile's report, then the top's")
    args = parser.parse_args()
    pending = Pending(args.pending, "ir_sum")

    levels = []
    for path in args.reports:
        if not Path(path).exists():
            pending.fail(f"no sign-off report at {path}", "ir_sum")
            continue
        name, worst, nets = drops(path)
        if worst is None and not nets:
            pending.fail(f"{path} holds no IR drop", "ir_sum")
            continue
        shown = ", ".join(f"{net} {pct:.3f}%" for net, pct in sorted(nets.items())) or "no drop per net"
        print(f"ir_sum: {name}: worst {worst:.3f}% ({shown}) from {path}")
        levels.append((name, worst, nets))

    # a net that a level does not report on its own takes that level's worst drop
    if levels and len(levels) == len(args.reports):
        names = sorted({net for _, _, nets in levels for net in nets}) or ["all"]
        for net in names:
            total = sum(nets.get(net, worst) for _, worst, nets in levels)
            terms = " + ".join(f"{nets.get(net, worst):.3f}" for _, worst, nets in levels)
            print(f"ir_sum: {net}: {terms} = {total:.3f}% (at most {LIMIT_PCT:.0f}%)")
            if total > LIMIT_PCT:
                pending.fail(f"{net}: drops of the levels add to {total:.3f}%, above {LIMIT_PCT:.0f}%", "ir_sum")

    if len(levels) == len(args.reports) == 2:
        tile_power(args, args.reports[0], args.reports[1], pending)

    sys.exit(pending.verdict("ir_sum"))


if __name__ == "__main__":
    main()
