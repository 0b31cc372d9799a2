#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Unreadable(Exception):
    pass


def layer_widths(lef_path, units):
    widths = {}
    layer = kind = None
    for line in open(lef_path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER":
            layer, kind = fields[1], None
        elif layer and fields[:1] == ["TYPE"]:
            kind = fields[1]
        elif layer and kind == "ROUTING" and fields[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(fields[1]) * units)
        elif fields[:1] == ["END"] and fields[1:2] == [layer]:
            layer = None
    return widths


def via_layers(lef_path, def_text):
    layers = {}
    name = None
    for line in open(lef_path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "VIA":
            name = fields[1]
            layers[name] = []
        elif name and fields[:1] == ["LAYER"]:
            layers[name].append(fields[1].rstrip(";"))
        elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
            name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", item)
            if not match:
                continue
            found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
            if found:
                layers[match.group(1)] = list(found[0])
            else:
                layers[match.group(1)] = re.findall(r"\+ RECT (\S+)", item)
    return layers


# The regular wiring of one net as rectangles and vias: a segment runs half
# its width past each end unless the point gives an extension, a RECT is a
# patch at its point, and a via moves the path to its other metal.
def wiring_shapes(wiring, widths, vias, net):
    shapes = []
    for piece in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\([^)]*\)|\S+", piece.strip())
        if not tokens:
            continue
        if tokens[0] in ("ROUTED", "FIXED", "COVER"):
            tokens = tokens[1:]
        layer = tokens.pop(0)
        if layer not in widths:
            raise Unreadable(f"{net}: wiring on unknown layer {layer}")
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if token == "TAPERRULE" or token == "MASK" or token == "STYLE":
                raise Unreadable(f"{net}: {token} is not handled")
            if token == "RECT":
                box = [int(v) for v in tokens[index + 1].strip("()").split()]
                if last is None:
                    raise Unreadable(f"{net}: RECT without a point")
                shapes.append(("rect", layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                index += 2
                continue
            point = POINT.fullmatch(token)
            if point:
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                ext = int(point.group(3)) if point.group(3) else None
                if last is not None and last[3]:
                    half = widths[layer] // 2
                    start_ext = last[2] if last[2] is not None else half
                    end_ext = ext if ext is not None else half
                    if widths[layer] % 2:
                        raise Unreadable(f"{net}: odd width on {layer}")
                    if y == last[1]:
                        low, high = sorted([(last[0], start_ext), (x, end_ext)])
                        shapes.append(("rect", layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    elif x == last[0]:
                        low, high = sorted([(last[1], start_ext), (y, end_ext)])
                        shapes.append(("rect", layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                    else:
                        raise Unreadable(f"{net}: diagonal segment")
                last = (x, y, ext, True)
                index += 1
                continue
            if token in vias:
                if last is None:
                    raise Unreadable(f"{net}: via {token} without a point")
                shapes.append(("via", layer, token, last[0], last[1]))
                metals = [name for name in vias[token] if name in widths]
                others = [name for name in metals if name != layer]
                if len(others) != 1:
                    raise Unreadable(f"{net}: via {token} does not leave {layer}")
                layer = others[0]
                last = (last[0], last[1], None, True)
                index += 1
                continue
            raise Unreadable(f"{net}: cannot read '{token}' in its wiring")
    return shapes


def special_wiring(shapes):
    lines = []
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, via, x, y = shape
            lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {via}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="turn the wiring of every net but the touched ones into fixed special wiring")
    parser.add_argument("def_in")
    parser.add_argument("--plan", required=True, help="the ECO plan, whose touch lines name the nets to route")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set()
    for line in open(args.plan):
        if line.startswith("touch "):
            touched.add(line.split(None, 1)[1].strip().strip("{}"))
    if not touched:
        print(f"hold_nets: {args.plan} touches no net")
        return 1

    text = open(args.def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = layer_widths(args.tech_lef, units)
    vias = via_layers(args.tech_lef, text)

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not nets or not special:
        print(f"hold_nets: {args.def_in} has no NETS or SPECIALNETS section")
        return 1

    kept, held, found = [], [], set()
    try:
        for item in re.split(r";\s*\n", nets.group(2)):
            if not item.strip():
                continue
            name = item.split()[1]
            routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b", item)
            if name in touched:
                found.add(name)
                if routed:
                    raise Unreadable(f"touched net {name} still has wiring")
                kept.append(item.rstrip())
                continue
            if not routed:
                kept.append(item.rstrip())
                continue
            head = item[:routed.start()].rstrip()
            wiring = item[routed.start() + 1:]
            tail = re.search(r"\n\s*\+ (?!ROUTED|FIXED|COVER)", wiring)
            if tail:
                raise Unreadable(f"{name}: attribute after its wiring")
            kept.append(head)
            shapes = wiring_shapes(wiring, widths, vias, name)
            held.append(f"    - {name}\n" + "\n".join(special_wiring(shapes)))
    except Unreadable as problem:
        print(f"hold_nets: {problem}")
        return 1
    missing = touched - found
    if missing:
        print(f"hold_nets: touched nets missing from {args.def_in}: {', '.join(sorted(missing))}")
        return 1

    count = int(special.group(1)) + len(held)
    special_text = f"SPECIALNETS {count} ;\n{special.group(2)}" + "".join(item + " ;\n" for item in held) + "END SPECIALNETS"
    nets_text = f"NETS {nets.group(1)} ;\n" + "".join(item + " ;\n" for item in kept) + "END NETS"
    out = text[:special.start()] + special_text + text[special.end():nets.start()] + nets_text + text[nets.end():]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(touched)} left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
