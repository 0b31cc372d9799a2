#!/usr/bin/env python3
"""Register and clock power of one level, unit by unit, as an RST table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TILE_UNITS = ["u_mul", "u_align_csa", "u_acc_loop", "u_acc_store", "u_wt_store"]
TOP_UNITS = ["u_bcast", "u_drain_norm", "u_res_buf", "u_op_rx", "u_job_seq",
             "u_reg_port", "u_act_buf"]
RESETS = re.compile(r"^(u_rst_|tile_rst_n)")

# a register counts as clocked idle when its output changes in fewer than
# this share of the cycles that clock it
IDLE_SHARE = 0.05


def unit_of(level, name):
    if name.startswith("spare_"):
        return "spares"
    if level == "dpu_cluster":
        if RESETS.match(name):
            return "resets"
        if re.match(r"^u_tile\d$", name):
            return "tiles"
        units = TOP_UNITS
    else:
        units = TILE_UNITS
    head = name.split(".", 1)[0]
    return head if head in units else "own"


def is_register(cell):
    return re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_clock_buffer(cell):
    return re.match(r"^(BUF|INV|HB|CKINV)", cell) is not None


def read_power(path):
    power = {}
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"{path}: not a power table")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total])
            cells[fields[0]] = fields[1]
    return power, cells


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as script:
        for line in script:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_def(path):
    components = {}
    nets = {}
    pin_net = {}
    section = None
    net = None
    in_header = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = []
                    in_header = True
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if in_header and net is not None:
                    head = text.split(" + ", 1)[0]
                    if text.startswith("+"):
                        head = ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        inst = inst.replace("\\", "")
                        nets[net].append((inst, pin))
                        pin_net[(inst, pin)] = net
                    if " + " in text or text.startswith("+") or text.endswith(";"):
                        in_header = False
    return components, nets, pin_net


def clock_tree(root, components, nets, pin_net):
    """Buffers and gates below the root net, each with its leaf clock pins."""
    below = {}

    def walk(net, seen):
        leaves = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            cell = components.get(inst, "")
            child = None
            if is_clock_buffer(cell) and pin == "A":
                child = pin_net.get((inst, "Y"))
            elif is_gate(cell) and pin == "CLK":
                child = pin_net.get((inst, "GCLK"))
            if child is not None and child not in seen:
                under = walk(child, seen | {child})
                below[inst] = under
                leaves.extend(under)
            elif child is None and not (is_clock_buffer(cell) or is_gate(cell)):
                leaves.append(inst)
        return leaves

    if root not in nets:
        sys.exit(f"clock net {root} is not in the DEF")
    walk(root, {root})
    return below


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dpu_tile", "dpu_cluster"])
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    power, cells = read_power(options.signoff / "power" / "instances.tsv")
    activity = read_activity(options.signoff / "activity" / "activity.tcl")
    components, nets, pin_net = read_def(options.layout)
    if "clk" not in activity:
        sys.exit("no activity for clk")
    clock_rate = activity["clk"][0]

    missing = [name for name in cells if name not in components]
    if len(missing) > len(cells) // 100:
        sys.exit(f"{len(missing)} instances of the power table are not in the DEF")

    units = (TILE_UNITS if options.level == "dpu_tile" else TOP_UNITS
             + ["resets", "tiles"]) + ["own", "spares"]
    row = {unit: defaultdict(float) for unit in units}
    duties = defaultdict(list)

    # registers
    for name, cell in cells.items():
        if not is_register(cell):
            continue
        unit = unit_of(options.level, name)
        entry = row[unit]
        entry["registers"] += 1
        entry["register_w"] += power[name]
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock is None or output is None:
            sys.exit(f"no activity for the pins of {name}")
        if clock[0] >= 0.99 * clock_rate:
            entry["free"] += 1
            entry["free_w"] += power[name]
            if clock[0] > 0 and output[0] / clock[0] < IDLE_SHARE:
                entry["idle"] += 1
                entry["idle_w"] += power[name]

    # clock gates
    for name, cell in cells.items():
        if not is_gate(cell):
            continue
        unit = unit_of(options.level, name)
        row[unit]["gates"] += 1
        row[unit]["gate_w"] += power[name]
        enable = activity.get(f"{name}.ENA")
        if enable is None:
            sys.exit(f"no activity for {name}.ENA")
        duties[unit].append(enable[1])

    # clock buffers, shared by leaf clock pins
    roots = ["clk"] + (["cfg_clk"] if options.level == "dpu_cluster" else [])
    unattributed = 0.0
    for root in roots:
        below = clock_tree(root, components, nets, pin_net)
        for inst, leaves in below.items():
            if is_gate(components[inst]):
                continue
            if inst not in power:
                sys.exit(f"clock buffer {inst} has no power")
            if not leaves:
                unattributed += power[inst]
                continue
            share = power[inst] / len(leaves)
            for leaf in leaves:
                row[unit_of(options.level, leaf)]["tree_w"] += share

    lines = [
        f".. generated by: python3 scripts/clock_power_table.py --level {options.level} "
        f"--signoff {options.signoff} --def {options.layout} --title '{options.title}' "
        f"--out {options.out}",
        "",
        options.title,
        "=" * len(options.title),
        "",
        f"The figures are those of the sign-off run in ``{options.signoff}`` on the layout "
        f"``{options.layout}``, with the clock at {clock_rate / 2e6:.0f} MHz. Powers are in uW "
        "at TT. A register is free-running when its clock pin sees every edge of the clock, "
        f"and idle when it is free-running and its output changes in fewer than {IDLE_SHARE:.0%} "
        "of the cycles. The enable duty is the static probability of each clock gate's enable. "
        "Clock buffers are shared among the units in proportion to the clock pins below them.",
        "",
    ]
    header = ["Unit", "Registers", "Register power", "Free-running", "Idle",
              "Idle power", "Gates", "Gate power", "Tree power", "Enable duty"]
    body = []
    totals = defaultdict(float)
    for unit in units:
        entry = row[unit]
        if not entry:
            continue
        for key, value in entry.items():
            totals[key] += value
        duty = " ".join(f"{value:.3f}" for value in sorted(duties[unit])) or "-"
        body.append([unit, f"{entry['registers']:.0f}", f"{entry['register_w'] * 1e6:.1f}",
                     f"{entry['free']:.0f}", f"{entry['idle']:.0f}", f"{entry['idle_w'] * 1e6:.1f}",
                     f"{entry['gates']:.0f}", f"{entry['gate_w'] * 1e6:.1f}",
                     f"{entry['tree_w'] * 1e6:.1f}", duty])
    body.append(["total", f"{totals['registers']:.0f}", f"{totals['register_w'] * 1e6:.1f}",
                 f"{totals['free']:.0f}", f"{totals['idle']:.0f}", f"{totals['idle_w'] * 1e6:.1f}",
                 f"{totals['gates']:.0f}", f"{totals['gate_w'] * 1e6:.1f}",
                 f"{totals['tree_w'] * 1e6:.1f}", "-"])
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for cells_of_row in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(cells_of_row, widths)).rstrip())
    lines.append(rule)
    if unattributed:
        lines += ["", f"Clock buffers with no clock pin below them: {unattributed * 1e6:.1f} uW."]
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
