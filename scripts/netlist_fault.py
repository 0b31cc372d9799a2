#!/usr/bin/env python3
"""Copy a netlist with one fault that the gate-level benches must find.

cut-scan leaves the scan input of the register halfway along a chain open.
drop-reset ties every reset input in the cone of the register behind a control
output, or of a register named by a pattern, to its level out of reset.
stuck-register ties the data input of a register named by a pattern to a
constant, so that it never leaves its level after reset.
swap-ties exchanges the outputs of the high and low tie cells of one REV bit,
as a metal change of that bit would.
"""

import argparse
import re
import sys

import gate_netlist
from scan_chains import REPEATER, SCAN_REGISTER, Level


def header(instance):
    if re.search(r"[^\w]", instance.name):
        return re.escape(f" {instance.master} \\{instance.name}") + r"\s+\("
    return re.escape(f" {instance.master} {instance.name}") + r"\s*\("


def rewire(text, instance, pin, value):
    start = re.search(header(instance), text).start()
    end = text.index(";", start)
    block = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^)]*\)", lambda _match: f".{pin}({value})", block)
    if count != 1:
        sys.exit(f"netlist_fault: no pin {pin} on {instance.name}")
    return text[:start] + changed + text[end:]


def cut_scan(level, text, chain):
    net = f"scan_in[{chain}]"
    registers = []
    while True:
        found = [item for item in level.next_element(net) if item[0] == "register"]
        if len(found) != 1:
            break
        registers.append(found[0][1])
        net = found[0][1].pins["QN"][0]
    victim = registers[len(registers) // 2]
    print(f"netlist_fault: scan input of {victim.name} left open,"
          f" register {len(registers) // 2 + 1} of {len(registers)} on chain {chain}")
    return rewire(text, victim, "SI", "")


def functions(path):
    """Output functions of the combinational cell models, by cell and pin."""
    result = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "module":
                module = result.setdefault(words[1], {})
            elif words and words[0] == "assign" and module is not None:
                pin, expression = line.strip()[len("assign "):-1].split(" = ", 1)
                module[pin] = expression
    return result


def evaluate(expression, values):
    """An expression of the models in three values (0, 1, None)."""
    items = re.findall(r"1'b[01]|\w+|[~&|^()]", expression)
    position = 0

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "~":
            value = primary()
            return None if value is None else 1 - value
        if token == "(":
            value = either()
            take()
            return value
        if token.startswith("1'b"):
            return int(token[-1])
        return values.get(token)

    def combine(operator, left, right):
        if operator == "&":
            return 0 if 0 in (left, right) else (None if None in (left, right) else 1)
        if operator == "|":
            return 1 if 1 in (left, right) else (None if None in (left, right) else 0)
        return None if None in (left, right) else left ^ right

    def either():
        value = primary()
        while position < len(items) and items[position] in "&|^":
            operator = take()
            value = combine(operator, value, primary())
        return value

    return either()


class Reset:
    """Levels of the nets that the resets alone decide, asserted and released."""

    def __init__(self, level, cells, registers, ports):
        self.level = level
        self.functions = functions(cells)
        self.registers = registers
        self.ports = ports
        self.memo = {}

    def value(self, net, released):
        key = (net, released)
        if key not in self.memo:
            self.memo[key] = None
            self.memo[key] = self.compute(net, released)
        return self.memo[key]

    def compute(self, net, released):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.ports:
            return self.ports[net][released]
        driver = self.level.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            return self.value(driver[1], released)
        instance, pin = driver
        if any(re.fullmatch(pattern, instance.name) for pattern in self.registers):
            # a reset register holds 1 once released, and its QN the opposite
            return 0 if released else 1
        function = self.functions.get(instance.master, {}).get(pin)
        if function is None or "IQ" in function:
            return None
        values = {name: self.value(nets[0], released) for name, nets in instance.pins.items() if len(nets) == 1}
        return evaluate(function, values)

    def released_level(self, net):
        asserted, released = self.value(net, False), self.value(net, True)
        if asserted is None or released is None or asserted == released:
            return None
        return released


def drop_reset(level, text, output, reset, pattern=None):
    if pattern:
        found = [instance for instance in level.module.instances
                 if re.fullmatch(pattern, instance.name) and SCAN_REGISTER.match(instance.master)]
        if len(found) != 1:
            sys.exit(f"netlist_fault: {len(found)} registers match {pattern}, not one")
        register = found[0]
        output = f"through {register.name}"
    else:
        register, _ = source(level, output)
    if register is None or not SCAN_REGISTER.match(register.master):
        sys.exit(f"netlist_fault: {output} does not come from a register")

    # every reset input of the register's own cone, back to other registers,
    # since synthesis may merge the reset into more than one gate
    queue = [register.pins["D"][0]]
    seen = set()
    tied = 0
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        gate, _pin = driver
        if SCAN_REGISTER.match(gate.master) or gate.master not in reset.functions:
            continue
        for pin, nets in gate.pins.items():
            if reset.level.directions.get(gate.master, {}).get(pin) != "input":
                continue
            inactive = reset.released_level(nets[0])
            if inactive is not None:
                print(f"netlist_fault: {gate.master} {gate.name} pin {pin}, in the cone of {register.name}"
                      f" ({output}), tied to {inactive}, its level out of reset")
                text = rewire(text, gate, pin, f"1'b{inactive}")
                tied += 1
            else:
                queue.append(nets[0])
    if not tied:
        sys.exit(f"netlist_fault: no reset input found before {register.name}")
    return text


def stuck_register(level, text, pattern, value):
    found = [instance for instance in level.module.instances
             if re.fullmatch(pattern, instance.name) and SCAN_REGISTER.match(instance.master)]
    if len(found) != 1:
        sys.exit(f"netlist_fault: {len(found)} registers match {pattern}, not one")
    register = found[0]
    print(f"netlist_fault: data input of {register.master} {register.name} tied to {value}")
    return rewire(text, register, "D", f"1'b{value}")


def swap_ties(level, text, bit):
    pair = {}
    for instance in level.module.instances:
        match = re.fullmatch(rf".*u_metal_rev\.g_bit\[{bit}\]\.u_tie_(hi|lo)", instance.name)
        if match:
            pair[match.group(1)] = instance
    if set(pair) != {"hi", "lo"}:
        sys.exit(f"netlist_fault: no tie pair of REV bit {bit}, found {sorted(pair)}")
    high = (pair["hi"].pins.get("H") or [""])[0]
    low = (pair["lo"].pins.get("L") or [""])[0]
    print(f"netlist_fault: tie cells of REV bit {bit} swapped, {pair['hi'].name} drives {low or 'nothing'}"
          f" and {pair['lo'].name} drives {high or 'nothing'}")
    text = rewire(text, pair["hi"], "H", escape(low))
    return rewire(text, pair["lo"], "L", escape(high))


def escape(net):
    return f"\\{net} " if re.search(r"[^\w\[\]]", net) else net


def source(level, net):
    """The cell that a net comes from through repeaters, and the inversions on the way."""
    inversions = 0
    while True:
        driver = level.driver.get(net)
        if driver is None:
            return None, 0
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, _pin = driver
        if REPEATER.match(instance.master):
            inversions += instance.master.startswith("INV")
            net = instance.pins["A"][0]
        else:
            return instance, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-scan", "drop-reset", "stuck-register", "swap-ties"])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--output", default="wb_done")
    parser.add_argument("--register", help="pattern of the register to fault")
    parser.add_argument("--value", type=int, choices=[0, 1], default=0)
    parser.add_argument("--bit", type=int, help="REV bit whose tie cells are swapped")
    parser.add_argument("--reset-register", nargs="+", default=[r"rst_n_q\$_DFF_P_"],
                        help="patterns of the registers that hold the released resets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = gate_netlist.port_directions(options.cells)
    directions["fakeram_256x64"] = {"rd_out": "output"}
    directions["fakeregfile_64x64"] = {"rdata_out": "output"}
    level = Level(gate_netlist.read(options.netlist)[options.top], directions)
    with open(options.netlist) as handle:
        text = handle.read()

    if options.fault == "cut-scan":
        text = cut_scan(level, text, options.chain)
    elif options.fault == "stuck-register":
        if not options.register:
            sys.exit("netlist_fault: stuck-register needs --register")
        text = stuck_register(level, text, options.register, options.value)
    elif options.fault == "swap-ties":
        if options.bit is None:
            sys.exit("netlist_fault: swap-ties needs --bit")
        text = swap_ties(level, text, options.bit)
    else:
        ports = {"rst_n": (0, 1), "cfg_rst_n": (0, 1), "test_mode": (0, 0), "scan_en": (0, 0)}
        reset = Reset(level, options.cells, options.reset_register, ports)
        text = drop_reset(level, text, options.output, reset, options.register)
    with open(options.out, "w") as handle:
        handle.write(f"// python3 scripts/netlist_fault.py {' '.join(sys.argv[1:])}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
