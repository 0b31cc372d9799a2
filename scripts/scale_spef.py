#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF file with the resistance and capacitance of some nets scaled")
    parser.add_argument("--net", action="append", default=[], help="net name, as the SPEF gives it")
    parser.add_argument("--net-prefix", action="append", default=[], help="every net whose name starts so")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("spef")
    args = parser.parse_args()
    if not args.net and not args.net_prefix:
        parser.error("name a net with --net or --net-prefix")

    wanted = set(args.net)
    mapped = set(wanted)
    scaled = set()
    section = None
    inside = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    inside = fields[1] in mapped
                    if inside:
                        scaled.add(fields[1])
                        fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                        line = " ".join(fields) + "\n"
                elif section == "*END":
                    inside = False
            elif section == "*NAME_MAP" and len(fields) == 2 and (
                    fields[1] in wanted or fields[1].startswith(tuple(args.net_prefix) or ("\0",))):
                mapped.add(fields[0])
            elif inside and section in ("*CAP", "*RES") and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)

    if not scaled:
        sys.exit(f"no net of {', '.join(sorted(wanted) + [p + '*' for p in args.net_prefix])} in {args.spef}")
    print(f"scaled {len(scaled)} net(s) by {args.factor:g} into {args.out}")


if __name__ == "__main__":
    main()
