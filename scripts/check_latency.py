#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import Pending  # noqa: E402

CYCLES = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("log")
    args = parser.parse_args()
    pending = Pending(args.pending, "row_switch_latency")

    if not Path(args.log).exists():
        pending.fail(f"no bench log at {args.log}", "row_switch_latency")
        sys.exit(pending.verdict("row_switch_latency"))
    latencies = Counter()
    for line in Path(args.log).read_text(errors="replace").splitlines():
        found = re.match(r"\s*row_switch_latency\s+(\d+)", line)
        if found:
            latencies[int(found.group(1))] += 1
    reads = sum(latencies.values())
    shown = ", ".join(f"{count} at {cycles}" for cycles, count in sorted(latencies.items()))
    print(f"row_switch_latency: {reads} row-switch reads measured in {args.log}: {shown or 'none'} cycles")
    if reads == 0:
        pending.fail("the bench measured no row-switch read", "row_switch_latency")
    for cycles, count in sorted(latencies.items()):
        if cycles != CYCLES:
            pending.fail(f"{count} of {reads} reads were used {cycles} cycles after their issue, not {CYCLES}", "row_switch_latency")

    sys.exit(pending.verdict("row_switch_latency"))


if __name__ == "__main__":
    main()
