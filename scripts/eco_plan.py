#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_g\d+_[a-z0-9_]+$")
REVISION_TIE = re.compile(r"(^|\.)u_metal_rev\.g_bit\[\d+\]\.u_tie_(hi|lo)$")
REVISION_TIE_CELL = re.compile(r"^TIE(HI|LO)")
NEW_NET = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
CELL_EDITS = {"add", "insert", "remove", "delete", "size", "resize", "swap", "move", "place", "buffer", "unplace"}


class Refused(Exception):
    pass


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    pins[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                    pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif fields[0] == "DIRECTION" and pin:
                    pins[macro][pin]["direction"] = fields[1]
                elif fields[0] == "USE" and pin:
                    pins[macro][pin]["use"] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return pins


# names as the layout database spells them: an escaped identifier keeps its
# dots and takes a backslash before each bracket, a bus bit stays as written
def layout_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    instances = {}
    statement = re.compile(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(" + identifier + r")\s*\(\s*((?:\\\S+\s|[^()\s])*?)\s*\)", re.S)
    for match in statement.finditer(text):
        master, name = match.group(1).strip(), match.group(2).strip()
        if master in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if net and not re.match(r"^\d+'[bh]", net) and not net.startswith("{"):
                pins[pin.strip()] = net
        instances[plain_name(name)] = {"master": master, "name": layout_name(name), "pins": pins}
    return instances


def split_pin(text, number):
    if "/" not in text:
        raise Refused(f"line {number}: '{text}' is not INSTANCE/PIN")
    instance, pin = text.rsplit("/", 1)
    return instance, pin


class Plan:
    def __init__(self, instances, pins):
        self.instances = instances
        self.pins = pins
        self.nets = {}
        for inst in instances.values():
            for pin, net in inst["pins"].items():
                self.nets.setdefault(plain_name(net), layout_name(net))
        self.state = {}
        self.released = set()
        self.steps = []
        self.touched = set()
        self.created = set()
        self.spares = set()

    def pin(self, text, number):
        name, pin = split_pin(text, number)
        inst = self.instances.get(name)
        if inst is None:
            raise Refused(f"line {number}: instance {name} does not exist in the base netlist, "
                          "and a metal-only change cannot add it")
        view = self.pins.get(inst["master"])
        if view is None:
            raise Refused(f"line {number}: no view of cell {inst['master']} ({name})")
        if pin not in view:
            raise Refused(f"line {number}: cell {inst['master']} has no pin {pin}")
        if view[pin]["use"] in ("POWER", "GROUND"):
            raise Refused(f"line {number}: {name}/{pin} is a supply pin")
        return name, pin, inst, view[pin]["direction"]

    def net_of(self, name, pin):
        key = (name, pin)
        if key in self.state:
            return self.state[key]
        net = self.instances[name]["pins"].get(pin)
        return plain_name(net) if net else None

    def is_spare(self, name):
        return bool(SPARE.match(name))

    def is_revision_tie(self, name):
        return bool(REVISION_TIE.search(name)) and bool(REVISION_TIE_CELL.match(self.instances[name]["master"]))

    def release(self, text, number):
        name, pin, inst, _ = self.pin(text, number)
        net = self.net_of(name, pin)
        if net is None:
            raise Refused(f"line {number}: {name}/{pin} is on no net, so there is nothing to release")
        self.state[(name, pin)] = None
        self.released.add((name, pin))
        self.touched.add(net)
        self.steps.append(("release", inst["name"], pin, self.nets.get(net, net)))
        if self.is_spare(name):
            self.spares.add(name)

    def connect(self, text, target, number):
        name, pin, inst, direction = self.pin(text, number)
        if target.startswith("@"):
            other, other_pin, _, _ = self.pin(target[1:], number)
            net = plain_name(self.instances[other]["pins"].get(other_pin, ""))
            if not net:
                raise Refused(f"line {number}: {target[1:]} is on no net in the base")
        else:
            net = plain_name(target)
            if net not in self.nets:
                if not NEW_NET.match(net):
                    raise Refused(f"line {number}: a new net needs a plain name, not {net}")
                if net in self.instances:
                    raise Refused(f"line {number}: new net {net} has the name of an instance, "
                                  "which a Verilog netlist cannot hold")
                self.nets[net] = net
                self.created.add(net)
        spare = self.is_spare(name)
        if direction == "OUTPUT" and not (spare or self.is_revision_tie(name)):
            raise Refused(f"line {number}: {name}/{pin} is an output of {inst['master']}, which is neither a spare "
                          "nor a metal-revision tie cell; driving the net from it needs a new cell")
        if direction != "OUTPUT" and not spare and (name, pin) not in self.released:
            raise Refused(f"line {number}: {name}/{pin} is an input of a cell that is not a spare and was not "
                          "released first")
        current = self.net_of(name, pin)
        if current is not None:
            raise Refused(f"line {number}: {name}/{pin} is on net {current}; release it first")
        self.state[(name, pin)] = net
        self.touched.add(net)
        self.steps.append(("connect", inst["name"], pin, self.nets[net]))
        if spare:
            self.spares.add(name)

    # every net must end with one driver, and every released input on a net
    def settle(self):
        drivers, sinks = {}, {}
        for name, inst in self.instances.items():
            view = self.pins.get(inst["master"], {})
            for pin in set(inst["pins"]) | {p for (n, p) in self.state if n == name}:
                net = self.net_of(name, pin)
                if net is None or net not in self.touched:
                    continue
                kind = drivers if view.get(pin, {}).get("direction") == "OUTPUT" else sinks
                kind.setdefault(net, []).append(f"{name}/{pin}")
        for net in sorted(self.touched):
            if len(drivers.get(net, [])) > 1:
                raise Refused(f"net {net} would have {len(drivers[net])} drivers: {', '.join(drivers[net])}")
            if sinks.get(net) and not drivers.get(net) and not self.is_port(net):
                raise Refused(f"net {net} would have no driver")
        for name, pin in sorted(self.released):
            view = self.pins[self.instances[name]["master"]]
            if view[pin]["direction"] != "OUTPUT" and self.net_of(name, pin) is None:
                raise Refused(f"{name}/{pin} is released and left open; an input must be on a net")

    def is_port(self, net):
        return net in self.ports

    def write(self, path, source, netlist):
        with open(path, "w") as handle:
            handle.write(f"# written by scripts/eco_plan.py from {source} and {netlist}\n")
            for net in sorted(self.created):
                handle.write(f"create {{{self.nets[net]}}}\n")
            for step, inst, pin, net in self.steps:
                handle.write(f"{step} {{{inst}}} {pin} {{{net}}}\n")
            for net in sorted(self.touched):
                handle.write(f"touch {{{self.nets[net]}}}\n")


def read_ports(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            name = plain_name(name.strip())
            if match.group(2):
                high, low = (int(x) for x in re.findall(r"\d+", match.group(2))[:2])
                ports.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="check a metal-only ECO against the base netlist")
    parser.add_argument("eco")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="plan for the router stage")
    args = parser.parse_args()

    plan = Plan(read_netlist(args.netlist), read_lef_pins(args.lef))
    plan.ports = read_ports(args.netlist)
    try:
        statements = 0
        for number, line in enumerate(open(args.eco), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            statements += 1
            word = fields[0].lower()
            if word == "release" and len(fields) == 2:
                plan.release(fields[1], number)
            elif word == "connect" and len(fields) == 3:
                plan.connect(fields[1], fields[2], number)
            elif word in CELL_EDITS:
                raise Refused(f"line {number}: '{fields[0]}' would add, move, resize or remove a cell; "
                              "a metal-only change may only release pins and connect them")
            else:
                raise Refused(f"line {number}: cannot read '{line.strip()}' "
                              "(release INST/PIN, or connect INST/PIN NET|@INST/PIN)")
        if not statements:
            raise Refused("the description changes nothing")
        plan.settle()
    except Refused as refusal:
        print(f"eco_plan: {args.eco}: refused: {refusal}")
        return 1

    if args.out:
        plan.write(args.out, args.eco, args.netlist)
    print(f"eco_plan: {args.eco}: {len(plan.steps)} steps, {len(plan.touched)} nets touched, "
          f"{len(plan.created)} new, spares used: {len(plan.spares)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
