#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NAME = "handoff_lef"
SUPPLY = ("POWER", "GROUND")
EDGES = ("left", "bottom", "right", "top")


class Unparsed(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text(errors="replace"))
    return text.split()


def statement(tokens, index):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise Unparsed(f"statement {' '.join(tokens[index:index + 4])} has no end")
    return tokens[index:end], end + 1


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: expected a number, got {text}") from None


def lef_port(tokens, index, pin):
    shapes = []
    layer = None
    while index < len(tokens) and tokens[index] != "END":
        fields, index = statement(tokens, index)
        keyword = fields[0]
        if keyword == "LAYER":
            layer = fields[1]
        elif keyword in ("RECT", "POLYGON"):
            values = fields[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                raise Unparsed(f"pin {pin}: iterated shapes are not read")
            points = [number(value, f"pin {pin}") for value in values]
            if len(points) < 4 or len(points) % 2:
                raise Unparsed(f"pin {pin}: {keyword} with {len(points)} coordinates")
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword not in ("VIA", "WIDTH", "CLASS"):
            raise Unparsed(f"pin {pin}: unknown port statement {keyword}")
    if index == len(tokens):
        raise Unparsed(f"pin {pin}: port has no END")
    return shapes, index + 1


def lef_pin(tokens, index, name):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END":
            if index + 1 == len(tokens) or tokens[index + 1] != name:
                raise Unparsed(f"pin {name} ends with END {tokens[index + 1:index + 2]}")
            return pin, index + 2
        if keyword == "PORT":
            shapes, index = lef_port(tokens, index + 1, name)
            pin["shapes"] += shapes
            continue
        fields, index = statement(tokens, index)
        if keyword == "DIRECTION":
            pin["direction"] = fields[1]
        elif keyword == "USE":
            pin["use"] = fields[1]
    raise Unparsed(f"pin {name} has no END")


def skip_block(tokens, index):
    while index < len(tokens) and tokens[index] != "END":
        _, index = statement(tokens, index)
    if index == len(tokens):
        raise Unparsed("obstruction block has no END")
    return index + 1


def read_lef(path, macro):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens) and tokens[index:index + 2] != ["MACRO", macro]:
        index += 1
    if index == len(tokens):
        raise Unparsed(f"no MACRO {macro}")
    index += 2
    block = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END":
            if tokens[index + 1:index + 2] != [macro]:
                raise Unparsed(f"MACRO {macro} ends with END {tokens[index + 1:index + 2]}")
            if block["size"] is None:
                raise Unparsed(f"MACRO {macro} has no SIZE")
            return block
        if keyword == "PIN":
            name = tokens[index + 1]
            block["pins"][name], index = lef_pin(tokens, index + 2, name)
        elif keyword == "OBS":
            index = skip_block(tokens, index + 1)
        else:
            fields, index = statement(tokens, index)
            if keyword == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise Unparsed(f"SIZE {' '.join(fields[1:])}")
                block["size"] = (number(fields[1], "SIZE"), number(fields[3], "SIZE"))
            elif keyword == "ORIGIN":
                block["origin"] = (number(fields[1], "ORIGIN"), number(fields[2], "ORIGIN"))
    raise Unparsed(f"MACRO {macro} has no END")


# pin shape offsets turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(fields):
    name = fields[1]
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(fields):
        if fields[index] != "+":
            raise Unparsed(f"pin {name}: expected + before {fields[index]}")
        keyword = fields[index + 1]
        index += 2
        if keyword == "PORT" or port is None:
            port = {"shapes": [], "at": None}
            ports.append(port)
            if keyword == "PORT":
                continue
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = fields[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword.startswith("ANTENNA"):
            while index < len(fields) and fields[index] != "+":
                index += 1
        elif keyword == "LAYER":
            layer = fields[index]
            index += 1
            while fields[index] != "(":
                index += 2
            x0, y0, x1, y1 = (int(fields[index + k]) for k in (1, 2, 5, 6))
            port["shapes"].append((layer, x0, y0, x1, y1))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            port["at"] = (int(fields[index + 1]), int(fields[index + 2]), fields[index + 4])
            index += 5
        else:
            raise Unparsed(f"pin {name}: unknown keyword {keyword}")
    for port in ports:
        if port["shapes"] and port["at"] is None:
            raise Unparsed(f"pin {name}: a port has shapes but no location")
        for layer, x0, y0, x1, y1 in port["shapes"]:
            x, y, orient = port["at"]
            if orient not in TURNS:
                raise Unparsed(f"pin {name}: orientation {orient}")
            corners = [TURNS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, pin


def read_def(path):
    units = None
    design = None
    die = None
    pins = {}
    section = None
    text = []
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "DESIGN":
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise Unparsed("the die is not a rectangle given by two corners")
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif fields[0] == "PINS":
                    section = "pins"
                continue
            if fields[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise Unparsed("no PINS section")
    if units is None or die is None or design is None:
        raise Unparsed("no DESIGN, UNITS or DIEAREA before the pins")
    for entry in " ".join(text).split(";"):
        fields = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not fields:
            continue
        if fields[0] != "-":
            raise Unparsed(f"pin entry starts with {fields[0]}")
        try:
            name, pin = def_pin(fields)
        except (IndexError, ValueError):
            raise Unparsed(f"pin entry {' '.join(fields[:2])}") from None
        pins[name] = pin
    return {"design": design, "units": units, "die": die, "pins": pins}


def edge_of(box, width, height, tolerance):
    x0, y0, x1, y1 = box
    for edge, touches in zip(EDGES, (x0 <= tolerance, y0 <= tolerance,
                                     x1 >= width - tolerance, y1 >= height - tolerance)):
        if touches:
            span = (y0, y1) if edge in ("left", "right") else (x0, x1)
            return edge, span
    return None, None


def outline(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        for path in (args.lef, args.def_path):
            if not Path(path).is_file():
                raise Unparsed(f"cannot read {path}")
        layout = read_def(args.def_path)
        block = read_lef(args.lef, args.macro)
    except (Unparsed, OSError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME}: FAILED, the check cannot run")
        return 1

    units = layout["units"]
    faults = []
    if layout["design"] != args.macro:
        faults.append(f"the layout is {layout['design']}, not {args.macro}")

    # die size, in layout units
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    lef_width, lef_height = (round(value * units) for value in block["size"])
    print(f"{NAME}: {args.macro} die {width / units:.3f} x {height / units:.3f} um, "
          f"abstract {block['size'][0]:.3f} x {block['size'][1]:.3f} um")
    if abs(lef_width - width) > 1 or abs(lef_height - height) > 1:
        faults.append(f"abstract size {block['size'][0]:.3f} x {block['size'][1]:.3f} um differs from the die "
                      f"{width / units:.3f} x {height / units:.3f} um")

    # signal pins and directions
    routed = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY}
    abstract = {name: pin for name, pin in block["pins"].items() if pin["use"] not in SUPPLY}
    print(f"{NAME}: {len(routed)} signal pins in the layout, {len(abstract)} in the abstract")
    for name in sorted(set(routed) - set(abstract)):
        faults.append(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(set(abstract) - set(routed)):
        faults.append(f"pin {name} is in the abstract but not in the layout")

    origin_x, origin_y = block["origin"]
    placed = 0
    for name in sorted(set(routed) & set(abstract)):
        if routed[name]["direction"] != abstract[name]["direction"]:
            faults.append(f"pin {name} is {abstract[name]['direction']} in the abstract "
                          f"and {routed[name]['direction']} in the layout")
        if not routed[name]["shapes"] or not abstract[name]["shapes"]:
            faults.append(f"pin {name} has no shape in the {'layout' if not routed[name]['shapes'] else 'abstract'}")
            continue

        # both outlines relative to the die's lower left corner
        x0, y0, x1, y1 = outline(routed[name]["shapes"])
        routed_box = (x0 - die_x0, y0 - die_y0, x1 - die_x0, y1 - die_y0)
        abstract_box = tuple(round((value + shift) * units) for value, shift in
                             zip(outline(abstract[name]["shapes"]), (origin_x, origin_y, origin_x, origin_y)))
        routed_edge, routed_span = edge_of(routed_box, width, height, 1)
        abstract_edge, abstract_span = edge_of(abstract_box, width, height, 1)
        if routed_edge is None:
            faults.append(f"pin {name} does not reach the die edge in the layout")
        elif routed_edge != abstract_edge:
            faults.append(f"pin {name} lies on the {routed_edge} edge in the layout "
                          f"and on the {abstract_edge or 'no'} edge in the abstract")
        elif max(abs(a - b) for a, b in zip(routed_span, abstract_span)) > 1:
            faults.append(f"pin {name} spans {routed_span[0] / units:.3f} to {routed_span[1] / units:.3f} um "
                          f"along the {routed_edge} edge in the layout, "
                          f"{abstract_span[0] / units:.3f} to {abstract_span[1] / units:.3f} um in the abstract")
        else:
            placed += 1
        routed_layers = {shape[0] for shape in routed[name]["shapes"]}
        abstract_layers = {shape[0] for shape in abstract[name]["shapes"]}
        if routed_layers != abstract_layers:
            faults.append(f"pin {name} is on {' '.join(sorted(abstract_layers))} in the abstract "
                          f"and on {' '.join(sorted(routed_layers))} in the layout")
    print(f"{NAME}: {placed} pins at the same place on the same die edge")

    for fault in faults:
        print(f"{NAME}: {fault}")
    if faults:
        print(f"{NAME}: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"{NAME}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
