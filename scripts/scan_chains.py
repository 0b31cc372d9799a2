#!/usr/bin/env python3
"""Scan chains of a routed netlist as the stitching recorded them, as options for the scan testbench."""

import argparse
import re
import sys

import gate_netlist

SCAN_REGISTER = re.compile(r"^SDF[HL]x\d+_")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICGx")
RECORD = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) registers$")

# block masters whose scan pins a chain passes through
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


class Chain:
    def __init__(self):
        self.registers = 0
        self.inversions = 0
        self.crossings = []
        self.problem = None


def trace(level, chain):
    """Registers, inversions and block crossings of one chain from scan_in to scan_out."""
    result = Chain()
    net = f"scan_in[{chain}]"
    while True:
        found = level.next_element(net)
        if len(found) != 1:
            where = ", ".join(describe(item) for item in found) or "nothing"
            result.problem = f"after {result.registers} registers the link from {net} reaches {where}"
            return result
        kind, item, inverted = found[0]
        result.inversions += inverted
        if kind == "port":
            if item != f"scan_out[{chain}]":
                result.problem = f"the chain ends at {item}"
            return result
        if kind == "register":
            result.registers += 1
            result.inversions += 1
            net = item.pins["QN"][0]
            continue
        instance, index = item
        block = tiles[instance.master]
        inner = block["chains"][index]
        if inner.problem:
            result.problem = f"inside {instance.name}: {inner.problem}"
            return result
        result.inversions += inner.inversions
        result.crossings.append((instance, index))
        net = gate_netlist.pin_bits(instance, "scan_out", block["width"])[index]


def describe(item):
    kind, value, _ = item
    if kind == "register":
        return value.name
    if kind == "tile":
        return f"{value[0].name} scan_in[{value[1]}]"
    return value


def width(module, port):
    bounds = module.widths.get(port)
    if bounds is None:
        sys.exit(f"scan_chains: {module.name} has no {port} bus")
    return abs(bounds[0] - bounds[1]) + 1


def read_record(path, level_name):
    """Chains of one level as its stitching reported them: chain -> (clock, registers)."""
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = RECORD.match(line.strip())
                if match:
                    chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    except OSError as error:
        sys.exit(f"scan_chains: no stitching record of {level_name}: {error}")
    if not chains:
        sys.exit(f"scan_chains: {path} records no scan chain of {level_name}")
    return chains


def read_level(path, name):
    try:
        modules = gate_netlist.read(path)
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    if name not in modules:
        sys.exit(f"scan_chains: no module {name} in {path}")
    return modules[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--tile", help="netlist of the block placed in the level")
    parser.add_argument("--tile-top", default="dpu_tile")
    parser.add_argument("--tile-record", help="log of the stage that stitched the block's chains")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if bool(options.tile) != bool(options.tile_record):
        sys.exit("scan_chains: --tile and --tile-record go together")

    directions = gate_netlist.port_directions(options.cells)
    directions["fakeram_256x64"] = {"rd_out": "output"}
    directions["fakeregfile_64x64"] = {"rdata_out": "output"}
    report = []

    # the block's own chains, traced once for every instance
    if options.tile:
        tile_module = read_level(options.tile, options.tile_top)
        directions[options.tile_top] = tile_module.ports
        tile_level = Level(tile_module, directions)
        tile_record = read_record(options.tile_record, options.tile_top)
        tile_width = width(tile_module, "scan_in")
        tiles[options.tile_top] = {
            "width": tile_width,
            "record": tile_record,
            "chains": {chain: trace(tile_level, chain) for chain in range(tile_width)},
        }
        report.append(f"{options.tile_top} registers by clock: {tile_level.registers_by_domain()},"
                      f" recorded chains: {tile_record}")

    module = read_level(options.netlist, options.top)
    level = Level(module, directions)
    record = read_record(options.record, options.top)
    chains = width(module, "scan_in")
    report.append(f"{options.top} registers by clock: {level.registers_by_domain()}, recorded chains: {record}")
    stray = sorted(chain for chain in record if chain >= chains)
    if stray:
        sys.exit(f"scan_chains: chains {stray} are recorded, but {options.top} has {chains} scan inputs")

    # a chain's length is the sum of what each stitching recorded along it,
    # its clock the port that drives those registers, and its polarity the
    # inversions traced in the netlist, each register's QN among them
    options_out = [f"+define+SCAN_CHAINS={chains}"]
    for chain in range(chains):
        traced = trace(level, chain)
        length = 0
        clocks = set()
        if chain in record:
            clock, registers = record[chain]
            length += registers
            clocks.add(clock)
        for instance, index in traced.crossings:
            block = tiles[instance.master]
            if index not in block["record"]:
                sys.exit(f"scan_chains: chain {chain} passes {instance.name} chain {index},"
                         f" which its stitching does not record")
            clock, registers = block["record"][index]
            length += registers
            clocks.add(level.clock_port(gate_netlist.pin_bits(instance, clock, 1)[0]))
        if len(clocks) != 1 or None in clocks:
            sys.exit(f"scan_chains: chain {chain} of {options.top} is on clocks {sorted(map(str, clocks))},"
                     f" not on one clock port ({traced.problem or 'traced to its end'})")
        clock = clocks.pop()
        line = (f"chain {chain} on {clock}: {length} registers recorded, {traced.registers} at this level"
                f" and {len(traced.crossings)} block chains traced, {traced.inversions} inversions")
        if traced.problem:
            line += f", trace stopped: {traced.problem}"
        report.append(line)
        options_out += [f"+length{chain}={length}", f"+polarity{chain}={traced.inversions % 2}",
                        f"+clock{chain}={clock}"]

    with open(options.out, "w") as handle:
        handle.write(f"// python3 scripts/scan_chains.py {' '.join(sys.argv[1:])}\n")
        handle.write("\n".join(options_out) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
