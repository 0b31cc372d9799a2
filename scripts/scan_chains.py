#!/usr/bin/env python3
"""Expected scan chain lengths and polarities of a netlist, as plusargs for the scan testbench."""

import argparse
import math
import re

import gate_netlist

SCAN_REGISTER = re.compile(r"^SDF[HL]x\d+_")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICGx")

# traced chains of the tile netlist, by chain, for the top's pass-through chains
tiles = {}


class Level:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for target, source in module.assigns:
            self.alias[source] = target
            self.driver[target] = ("assign", source)
        for instance in module.instances:
            pins = directions.get(instance.master, {})
            for pin, nets in instance.pins.items():
                for index, net in enumerate(nets):
                    if pins.get(pin) == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, len(nets) - 1 - index))

    def clock_port(self, net):
        """The input port that a clock net comes from, through repeaters and clock gates."""
        for _ in range(200):
            if net in self.module.ports or net.split("[")[0] in self.module.ports:
                return net
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, _pin = driver
            if driver[0] == "assign":
                net = driver[1]
            elif REPEATER.match(instance.master):
                net = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.master):
                net = instance.pins["CLK"][0]
            else:
                return None
        return None

    def registers_by_domain(self):
        domains = {}
        for instance in self.module.instances:
            if SCAN_REGISTER.match(instance.master):
                domain = self.clock_port(instance.pins["CLK"][0])
                domains[domain] = domains.get(domain, 0) + 1
        return domains

    def next_element(self, net):
        """Scan elements reached from a net through repeaters, with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            if net in self.alias:
                stack.append((self.alias[net], inversions))
            for instance, pin, index in self.loads.get(net, []):
                if REPEATER.match(instance.master) and pin == "A":
                    inverting = instance.master.startswith("INV")
                    stack.append((instance.pins["Y"][0], inversions + inverting))
                elif SCAN_REGISTER.match(instance.master) and pin == "SI":
                    found.append(("register", instance, inversions))
                elif pin == "scan_in" and instance.master in tiles:
                    found.append(("tile", (instance, index), inversions))
        return found


def trace(level, chain):
    """Length and inversions of one chain from its scan_in to its scan_out port."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    while True:
        found = level.next_element(net)
        if len(found) != 1:
            where = ", ".join(describe(item) for item in found) or "nothing"
            return length, inversions, f"after {length} registers the link from {net} reaches {where}"
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if item != f"scan_out[{chain}]":
                return length, inversions, f"the chain ends at {item}"
            return length, inversions, None
        if kind == "register":
            length += 1
            inversions += 1
            net = item.pins["QN"][0]
        else:
            instance, index = item
            tile_length, tile_inversions, problem = tiles[instance.master][index]
            if problem:
                return length, inversions, f"inside {instance.name}: {problem}"
            length += tile_length
            inversions += tile_inversions
            net = gate_netlist.pin_bits(instance, "scan_out", 2)[index]


def describe(item):
    kind, value, _ = item
    if kind == "register":
        return value.name
    if kind == "tile":
        return f"{value[0].name} scan_in[{value[1]}]"
    return value


def split(count, chains):
    # as the stitching does: even shares, the earlier chains taking the odd registers
    length = math.ceil(count / len(chains))
    return {chain: min(length, count - position * length) for position, chain in enumerate(chains)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", action="append", required=True, help="CLOCK=CHAIN,CHAIN")
    parser.add_argument("--tile", help="netlist of the tile block")
    parser.add_argument("--tile-domain", action="append", default=[])
    parser.add_argument("--tile-chains", type=int, default=0, help="first top chain that passes through tiles")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = gate_netlist.port_directions(options.cells)
    directions["fakeram_256x64"] = {"rd_out": "output"}
    directions["fakeregfile_64x64"] = {"rdata_out": "output"}

    expected = {}
    polarity = {}
    report = []

    tile_expected = {}
    if options.tile:
        tile_module = gate_netlist.read(options.tile)["dpu_tile"]
        directions["dpu_tile"] = tile_module.ports
        tile_level = Level(tile_module, directions)
        tile_domains = tile_level.registers_by_domain()
        for entry in options.tile_domain:
            clock, chains = entry.split("=")
            tile_expected.update(split(tile_domains.get(clock, 0), [int(c) for c in chains.split(",")]))
        tiles["dpu_tile"] = {chain: trace(tile_level, chain) for chain in tile_expected}
        report.append(f"tile registers by clock: {tile_domains}")

    # a chain's length comes from the registers of its clock domain, and its
    # polarity from the inversions along it, each register's QN among them

    level = Level(gate_netlist.read(options.netlist)[options.top], directions)
    domains = level.registers_by_domain()
    report.append(f"{options.top} registers by clock: {domains}")
    for entry in options.domain:
        clock, chains = entry.split("=")
        expected.update(split(domains.get(clock, 0), [int(c) for c in chains.split(",")]))
    if options.tile:
        names = sorted(i.name for i in level.module.instances if i.master == "dpu_tile")
        for position, name in enumerate(names):
            for chain, length in tile_expected.items():
                expected[options.tile_chains + len(tile_expected) * position + chain] = length

    plusargs = []
    for chain in sorted(expected):
        length, inversions, problem = trace(level, chain)
        polarity[chain] = inversions % 2
        line = (f"chain {chain}: {expected[chain]} registers expected, traced {length},"
                f" {inversions} inversions")
        if problem:
            line += f", trace stopped: {problem}"
        report.append(line)
        plusargs += [f"+length{chain}={expected[chain]}", f"+polarity{chain}={polarity[chain]}"]

    with open(options.out, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
