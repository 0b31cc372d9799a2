#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_nets import Unreadable, layer_widths, via_layers, wiring_shapes  # noqa: E402


def net_items(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"splice_nets: {path} has no NETS section")
    items = [item for item in re.split(r"(?<=;)\n", section.group(2)) if item.strip()]
    return section, {item.split()[1]: item for item in items}, items


def via_items(text):
    section = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not section:
        return None, {}
    items = [item for item in re.split(r"(?<=;)\n", section.group(2)) if item.strip()]
    return section, {item.split()[1]: item for item in items}


def rules_of(text):
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    rules = {}
    for item in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", item)
        if name:
            rules[name.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing
                                    in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", item)}
    return rules


def wires(item, widths, vias):
    item = item.rstrip().rstrip(";")
    routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b", item)
    if not routed:
        return []
    return [shape for shape in wiring_shapes(item[routed.start() + 1:], widths, vias, item.split()[1]) if shape[0] == "rect"]


def gap(a, b):
    dx = max(0, b[2] - a[4], a[2] - b[4])
    dy = max(0, b[3] - a[5], a[3] - b[5])
    return math.hypot(dx, dy)


# The routing session holds every other net as special wiring, which carries
# no non-default rule, so the router keeps only the technology's spacing from
# a clock wire. The new wires are measured against the spacing that each held
# net's rule asks on their layer. Vias are not measured.
def rule_spacing(edited, edited_nets, routed_nets, touched, tech_lef):
    rules = rules_of(edited)
    ruled = {name: re.search(r"\+ NONDEFAULTRULE (\S+)", item).group(1)
             for name, item in edited_nets.items() if name not in touched and "+ NONDEFAULTRULE" in item}
    if not ruled:
        return []
    if tech_lef is None:
        return [f"{len(ruled)} nets carry a non-default rule, and without --tech-lef their spacing to the new wires cannot be measured"]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", edited, re.M).group(1))
    widths = layer_widths(tech_lef, units)
    vias = via_layers(tech_lef, edited)
    held = {}
    for name, rule in ruled.items():
        if rule not in rules:
            return [f"net {name} names rule {rule}, which the layout does not define"]
        rule_widths = dict(widths, **{layer: width for layer, (width, _) in rules[rule].items()})
        for shape in wires(edited_nets[name], rule_widths, vias):
            spacing = rules[rule].get(shape[1], (0, 0))[1]
            held.setdefault(shape[1], []).append((shape, spacing, name, rule))
    problems = []
    for name in touched:
        for shape in wires(routed_nets[name], widths, vias):
            for other, spacing, other_name, rule in held.get(shape[1], []):
                distance = gap(shape, other)
                if distance < spacing:
                    problems.append(f"touched net {name} runs {distance:.0f} units from {other_name} on {shape[1]}, "
                                    f"where its rule {rule} asks {spacing}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="put the routed wiring of the touched nets into the edited layout")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", help="the technology LEF, which the spacing check of ruled nets needs")
    args = parser.parse_args()

    touched = [line.split(None, 1)[1].strip().strip("{}") for line in open(args.plan) if line.startswith("touch ")]
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    section, edited_nets, order = net_items(edited, args.edited)
    _, routed_nets, _ = net_items(routed, args.routed)

    for name in touched:
        if name not in edited_nets or name not in routed_nets:
            print(f"splice_nets: touched net {name} is missing from one of the layouts")
            return 1
        if re.search(r"\+ (ROUTED|FIXED|COVER)\b", edited_nets[name]):
            print(f"splice_nets: touched net {name} is already wired in {args.edited}")
            return 1
        connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[name].split("+", 1)[0])
        if len(connections) > 1 and not re.search(r"\+ ROUTED\b", routed_nets[name]):
            print(f"splice_nets: the router left touched net {name} without wiring")
            return 1

    try:
        problems = rule_spacing(edited, edited_nets, routed_nets, touched, args.tech_lef)
    except Unreadable as problem:
        problems = [f"cannot measure the ruled nets: {problem}"]
    for problem in problems[:20]:
        print(f"splice_nets: {problem}")
    if problems:
        print(f"splice_nets: {len(problems)} problems with the spacing of non-default rules")
        return 1

    # vias that the router generated for the touched nets
    edited_vias_section, edited_vias = via_items(edited)
    _, routed_vias = via_items(routed)
    added = [routed_vias[name] for name in routed_vias if name not in edited_vias]
    for name in routed_vias:
        if name in edited_vias and routed_vias[name] != edited_vias[name]:
            print(f"splice_nets: via {name} differs between the layouts")
            return 1

    replaced = set(touched)
    body = "".join((routed_nets[item.split()[1]] if item.split()[1] in replaced else item) + "\n" for item in order)
    out = edited[:section.start(2)] + body + edited[section.end(2):]
    if added:
        if edited_vias_section is None:
            print("splice_nets: the router added vias to a layout without a VIAS section")
            return 1
        vias = out.index("\nEND VIAS\n")
        count = len(edited_vias) + len(added)
        out = re.sub(r"^VIAS \d+ ;", f"VIAS {count} ;", out[:vias], count=1, flags=re.M) + "\n" + "\n".join(added) + out[vias:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"splice_nets: {len(touched)} nets spliced, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
