#!/usr/bin/env python3
"""Register map of the register port as its RTL gives it, and its change
against a released map."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"reg_map: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def register_map(rtl):
    port = read(rtl / "reg_port.sv")
    package = read(rtl / "dpu_rev_pkg.sv")
    revisions = dict(re.findall(r"localparam logic \[7:0\] (BASE_REV|METAL_REV) = 8'd(\d+);", package))
    if set(revisions) != {"BASE_REV", "METAL_REV"}:
        fail(f"no BASE_REV and METAL_REV in {rtl / 'dpu_rev_pkg.sv'}")
    base, metal = int(revisions["BASE_REV"]), int(revisions["METAL_REV"])

    addresses = {name: int(value) for name, value in re.findall(r"localparam logic \[3:0\] ADDR_(\w+) = 4'd(\d+);", port)}
    if not addresses:
        fail(f"no register addresses in {rtl / 'reg_port.sv'}")
    reads = dict(re.findall(r"^\s*ADDR_(\w+): read_value = (.+);$", port, re.M))
    constants = dict(re.findall(r"localparam logic \[31:0\] (\w+) = (32'h[0-9A-Fa-f_]+);", port))
    reads = {name: constants.get(value, value) for name, value in reads.items()}
    lines = port.split("\n")
    rows = []
    for name, address in sorted(addresses.items(), key=lambda item: item[1]):
        written = []
        for number, line in enumerate(lines):
            if re.search(rf"addr_held == ADDR_{name}\b", line):
                near = " ".join(lines[number:number + 2])
                written += [field for field in re.findall(r"wdata_held\[([^\]]+)\]", near) if field not in written]
        read_value = reads.get(name)
        if read_value is None and not written:
            fail(f"ADDR_{name} is neither read nor written in {rtl / 'reg_port.sv'}")
        if name == "REV":
            if read_value != "{16'd0, dpu_rev_pkg::BASE_REV, metal_revision}":
                fail(f"REV reads {read_value}, not the base and metal revisions")
            read_value = f"32'h{(base << 8) | metal:08x}"
        rows.append((address, name, read_value or "0", ", ".join(f"wdata[{field}]" for field in written) or "-"))
    return rows


def write_text(rows, path, command):
    text = [f"# written by {command}"]
    text += ["\t".join(str(cell) for cell in row) for row in rows]
    Path(path).write_text("\n".join(text) + "\n")


def read_text(path):
    rows = []
    for line in read(Path(path)).split("\n"):
        if not line or line.startswith("#"):
            continue
        cells = line.split("\t")
        if len(cells) != 4:
            fail(f"{path}: cannot read '{line}'")
        rows.append((int(cells[0]), *cells[1:]))
    if not rows:
        fail(f"{path}: no registers")
    return rows


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def write_rst(rows, reference_rows, reference_name, path):
    table = [(str(address), f"``{name}``", f"``{read_value}``", written) for address, name, read_value, written in rows]
    before = {row[1]: row for row in reference_rows}
    now = {row[1]: row for row in rows}
    changes = []
    for name in sorted(set(before) | set(now), key=lambda name: (now.get(name) or before.get(name))[0]):
        if before.get(name) == now.get(name):
            continue
        was = "-" if name not in before else f"reads ``{before[name][2]}``, written fields {before[name][3]}"
        is_now = "-" if name not in now else f"reads ``{now[name][2]}``, written fields {now[name][3]}"
        changes.append((f"``{name}``", was, is_now))
    text = ["Registers", "=========", "",
            "The register port's map as the RTL reads and writes it. Unlisted addresses read 0 and ignore writes.", ""]
    text += rst_table("Register map", ["Address", "Register", "Read value", "Written fields"], table)
    text += [f"Change against {reference_name}", "-" * len(f"Change against {reference_name}"), ""]
    if changes:
        text += rst_table(f"Registers changed since {reference_name}", ["Register", reference_name.capitalize(), "Now"], changes)
    else:
        text += ["None.", ""]
    Path(path).write_text("\n".join(text).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--text", help="write the map as a reference file")
    parser.add_argument("--source", help="how the RTL was made, for the reference file's header")
    parser.add_argument("--reference", help="a reference file to compare with")
    parser.add_argument("--reference-name", default="release 1.3")
    parser.add_argument("--rst", help="write the map and its change as a notes page")
    args = parser.parse_args()

    rows = register_map(args.rtl)
    if args.text:
        command = f"scripts/reg_map.py --rtl {args.rtl} --text {args.text}"
        write_text(rows, args.text, command + (f", where {args.rtl} is {args.source}" if args.source else ""))
    if args.rst:
        if not args.reference:
            fail("a notes page needs --reference")
        write_rst(rows, read_text(args.reference), args.reference_name, args.rst)
    print(f"reg_map: {len(rows)} registers, REV {next(row[2] for row in rows if row[1] == 'REV')}")


if __name__ == "__main__":
    main()
