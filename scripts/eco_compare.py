#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^(DECAP|FILLER)")


def statements(lines):
    text = " ".join(lines)
    return [s.strip() for s in text.split(";") if s.strip()]


def read_def(path):
    components = {}
    nets = {}
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = word
                    buffer = []
                continue
            if word == "END":
                for item in statements(buffer):
                    if section == "COMPONENTS":
                        name, cell = component(item)
                        components[name] = cell
                    else:
                        name, body = net(item)
                        nets[(section, name)] = body
                section = None
                continue
            buffer.append(line.strip())
    return components, nets


def component(item):
    fields = item.split()
    name, master = fields[1], fields[2]
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
    where = place.groups() if place else None
    return name, (master, where)


# a net is its pins and its wiring; the wiring as a multiset of path elements,
# so that the same wires written in another order compare equal
def net(item):
    fields = item.split(None, 2)
    name = fields[1]
    rest = fields[2] if len(fields) > 2 else ""
    split = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)
    pins = Counter(re.findall(r"\( (\S+ \S+) \)", split[0]))
    wiring = Counter()
    if len(split) > 1:
        body = split[1] + split[2]
        body = re.sub(r"\+ (USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b.*", "", body)
        for element in re.split(r"\bNEW\b", body):
            wiring[" ".join(element.split())] += 1
    return name, (pins, wiring)


# the routing layer of a wire element and the vias that it places
def element_layers(element):
    words = element.split()
    if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        words = words[1:]
    if not words:
        return []
    found = [words[0]]
    found += [word for word in words[1:] if re.match(r"^[A-Za-z][A-Za-z0-9_]*$", word)
              and word not in ("MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE")]
    return found


# routed length of a net in microns: the segments of its path elements, vias
# and patches aside
def wire_length(wiring, units):
    length = 0
    for element, count in wiring.items():
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element.split(" RECT ")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += (abs(x - last[0]) + abs(y - last[1])) * count
            last = (x, y)
    return length / units


def main():
    parser = argparse.ArgumentParser(description="compare an ECO layout's DEF with its base")
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--plan", required=True, help="plan written by eco_plan.py")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = set()
    with open(args.plan) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "touch":
                touched.add(fields[1].strip("{}"))

    base_cells, base_nets = read_def(args.base)
    cells, nets = read_def(args.result)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.result).read(), re.M).group(1))

    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized, moved, fill = [], [], []
    for name in sorted(set(cells) & set(base_cells)):
        (master, where), (base_master, base_where) = cells[name], base_cells[name]
        if master != base_master:
            (fill if FILL.match(base_master) else resized).append(name)
        elif where != base_where:
            (fill if FILL.match(master) else moved).append(name)
    fill += [name for name in added + removed if FILL.match((cells.get(name) or base_cells[name])[0])]
    added = [name for name in added if not FILL.match(cells[name][0])]
    removed = [name for name in removed if not FILL.match(base_cells[name][0])]

    rewired, reconnected, missing = [], [], []
    rerouted = 0
    for key, (pins, wiring) in base_nets.items():
        if key[1] in touched:
            continue
        if key not in nets:
            missing.append(key[1])
            continue
        new_pins, new_wiring = nets[key]
        if new_pins != pins:
            reconnected.append(key[1])
        if new_wiring != wiring:
            rewired.append(key[1])
    changed_layers = Counter()
    for name in touched:
        key = ("NETS", name)
        if key not in base_nets or nets.get(key) is None or nets[key][1] != base_nets[key][1]:
            rerouted += 1
            old = base_nets[key][1] if key in base_nets else Counter()
            new = nets[key][1] if nets.get(key) is not None else Counter()
            for element in list((old - new).elements()) + list((new - old).elements()):
                changed_layers.update(element_layers(element))
    extra = [key[1] for key in nets if key not in base_nets and key[1] not in touched]

    # wire of each touched net before and after, the longest first
    lengths = []
    for name in touched:
        key = ("NETS", name)
        before = wire_length(base_nets[key][1], units) if key in base_nets else 0.0
        after = wire_length(nets[key][1], units) if nets.get(key) is not None else 0.0
        lengths.append((after - before, name, before, after))
    lengths.sort(reverse=True)

    lines = [
        f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"fill cells changed {len(fill)}",
        f"nets touched {len(touched)}, rerouted {rerouted}",
        "layers changed: " + (", ".join(sorted(changed_layers)) or "none"),
        f"untouched nets {len(base_nets) - len([k for k in base_nets if k[1] in touched])}: "
        f"wiring changed {len(rewired)}, pins changed {len(reconnected)}, missing {len(missing)}, new {len(extra)}",
    ]
    if lengths:
        lines.append(f"longest added wire {lengths[0][0]:.1f} um on {lengths[0][1]}")
    lines += [f"wire {name}: {before:.1f} -> {after:.1f} um" for _, name, before, after in lengths]
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("fill", fill), ("rewired", rewired), ("reconnected", reconnected),
                         ("missing", missing), ("new net", extra)):
        lines += [f"{title} {name}" for name in names[:50]]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))

    bad = added or removed or resized or moved or fill or rewired or reconnected or missing or extra
    if bad:
        print(f"the ECO layout differs from its base beyond the touched nets, see {args.report}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
