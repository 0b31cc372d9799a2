#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "handoff_sdc"
SESSION = Path(__file__).resolve().parent / "handoff_sdc.tcl"
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\s+[A-Z]+-\d+\]|(Warning|Error):)")
TIMEOUT_S = 900


def read_in_timer(args, sdc, log):
    environment = dict(os.environ, HANDOFF_NETLIST=args.netlist, HANDOFF_TOP=args.top,
                       HANDOFF_SDC=sdc, HANDOFF_MACROS=args.macros or "")
    command = ["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(SESSION)]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return [f"{sdc}: the timer did not finish within {TIMEOUT_S} s"]
    except OSError as error:
        return [f"{sdc}: cannot start openroad: {error}"]
    output = run.stdout + run.stderr
    log.write_text(output)

    lines = output.splitlines()
    start = f"{NAME}: reading {sdc}"
    done = [index for index, line in enumerate(lines) if line.startswith(f"{NAME}: read {sdc},")]
    if start not in lines:
        ours = [line for line in lines if line.startswith(f"{NAME}:")] or lines[-3:]
        return [f"{sdc}: the timer stopped before reading it ({' / '.join(ours)})"]

    # every warning and error while the constraints are read counts, and so does
    # a session that ends without the closing line
    faults = [f"{sdc}: {line.strip()}" for line in lines[lines.index(start) + 1:done[0] if done else None]
              if MESSAGE.match(line) or line.startswith(f"{NAME}: error")]
    if not done:
        faults.append(f"{sdc}: the timer did not finish reading it (exit {run.returncode}, see {log})")
    elif run.returncode != 0:
        faults.append(f"{sdc}: the timer exited with {run.returncode} (see {log})")
    if not faults:
        print(f"{NAME}: {lines[done[0]][len(NAME) + 2:]}, no warning")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros")
    parser.add_argument("--logs", required=True, help="folder for the timer's own logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    for path in [args.netlist] + args.sdc + ([args.macros] if args.macros else []):
        if not Path(path).is_file():
            print(f"{NAME}: cannot read {path}")
            print(f"{NAME}: FAILED, the check cannot run")
            return 1
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    faults = []
    for sdc in args.sdc:
        faults += read_in_timer(args, sdc, Path(args.logs) / f"{Path(sdc).stem}.log")

    for fault in faults:
        print(f"{NAME}: {fault}")
    if faults:
        print(f"{NAME}: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"{NAME}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
