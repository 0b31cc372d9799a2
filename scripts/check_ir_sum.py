#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import Pending  # noqa: E402

LIMIT_PCT = 2.0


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", metavar="REPORT")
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

    sys.exit(pending.verdict("ir_sum"))


if __name__ == "__main__":
    main()
