#!/usr/bin/env python3
import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="put the routed wiring of the touched nets into the edited layout")
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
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
