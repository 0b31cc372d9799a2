#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# withdrawn by the new memory release
WITHDRAWN = ("fakeregfile_128x64",)


def platform_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("macro_list: FLOW_HOME is not set")
    return Path(flow_home) / "platforms" / "asap7"


def block_macros(lef_folder):
    found = {}
    for lef in sorted(lef_folder.glob("*.lef")):
        text = lef.read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                found[name] = lef
    return found


def liberty_cells(lib_folder):
    found = {}
    for lib in sorted(lib_folder.glob("*.lib")):
        with lib.open(errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    found[match.group(1)] = lib
    return found


def main():
    parser = argparse.ArgumentParser(description="Lists the LEF and Liberty of each macro that the design uses, from the ASAP7 platform, less the withdrawn ones.")
    parser.add_argument("--use", nargs="+", required=True, help="macros that the design instantiates")
    parser.add_argument("--out", required=True, help="macro list to write")
    args = parser.parse_args()

    platform = platform_folder()
    lefs = block_macros(platform / "lef")
    libs = liberty_cells(platform / "lib" / "NLDM")
    available = {name: (lefs[name], libs[name]) for name in lefs if name in libs}
    for name in WITHDRAWN:
        available.pop(name, None)

    errors = []
    for name in args.use:
        if name in WITHDRAWN:
            errors.append(f"{name} is withdrawn from the memory release")
        elif name not in available:
            errors.append(f"{name} has no LEF and Liberty pair in {platform}")
    if errors:
        sys.exit("\n".join(f"macro_list: {error}" for error in errors))

    lines = [f"{name} {available[name][0]} {available[name][1]}" for name in sorted(set(args.use))]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"macro_list: {len(lines)} of {len(available)} platform macros, withdrawn: {', '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
