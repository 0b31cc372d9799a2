#!/usr/bin/env python3
"""Write four-state Verilog models of the standard cells that netlists use, from Liberty."""

import argparse
import gzip
import re
import sys

import gate_netlist

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEPT = {"direction", "function", "state_function", "clocked_on", "next_state", "clear", "preset",
        "clear_preset_var1", "clear_preset_var2", "data_in", "enable", "clock_gating_integrated_cell",
        "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = GROUP.match(line)
            if match and depth == 1 and match.group(1) == "cell":
                name = match.group(2).strip().strip('"')
                cell = None
                if name in wanted and name not in cells:
                    cell = {"name": name, "pins": {}, "order": [], "state": None}
                    cells[name] = cell
            elif match and cell is not None and depth == 2:
                kind, args = match.group(1), match.group(2)
                group = None
                if kind == "pin":
                    group = {}
                    pin = args.strip().strip('"')
                    cell["pins"][pin] = group
                    cell["order"].append(pin)
                elif kind in ("ff", "latch"):
                    group = {"kind": kind, "vars": [v.strip() for v in args.split(",")]}
                    cell["state"] = group
            elif cell is not None and depth in (2, 3):
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    target = cell if depth == 2 else group
                    if target is not None:
                        target[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None


EXPRESSION = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'*&+|^])")


def verilog(expression):
    """Liberty boolean syntax to a Verilog expression."""
    items = EXPRESSION.findall(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            take()
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    return either()


def clock_edge(clock, state, value):
    # an edge from or to an unknown level may or may not be a rising one
    return [
        f"if (clock_last === 1'b0 && {clock} === 1'b1) {state} <= {value};",
        f"    else if (clock_last !== 1'b1 && {clock} !== 1'b0 && clock_last !== {clock})",
        f"      {state} <= ({state} === {value}) ? {state} : 1'bx;",
    ]


def model(cell):
    pins = cell["pins"]
    inputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "input"]
    outputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    state = cell["state"]
    gating = cell.get("clock_gating_integrated_cell", "")

    if gating.startswith("latch_posedge"):
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        lines += [
            "  reg IQ;",
            f"  wire open_ = {' | '.join(enables)};",
            f"  always @({clock} or open_)",
            f"    if ({clock} === 1'b0) IQ = open_;",
            f"    else if ({clock} !== 1'b1 && IQ !== open_) IQ = 1'bx;",
        ]
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog(pins[pin]['state_function'])};")
    elif state and state["kind"] == "ff":
        first, second = state["vars"]
        lines += [
            f"  reg {first};",
            f"  wire {second} = ~{first};",
            "  reg clock_last;",
            f"  wire clock_ = {verilog(state['clocked_on'])};",
            f"  wire next_ = {verilog(state['next_state'])};",
        ]
        edge = clock_edge("clock_", first, "next_")
        if "clear" in state or "preset" in state:
            values = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": first}
            both = values[state.get("clear_preset_var1", "X")]
            lines += [
                f"  wire clear_ = {verilog(state.get('clear', '0'))};",
                f"  wire preset_ = {verilog(state.get('preset', '0'))};",
                "  always @(clock_ or clear_ or preset_) begin",
                f"    if (clear_ === 1'b1 && preset_ === 1'b1) {first} <= {both};",
                f"    else if (clear_ === 1'b1) {first} <= 1'b0;",
                f"    else if (preset_ === 1'b1) {first} <= 1'b1;",
                f"    else if (clear_ !== 1'b0 || preset_ !== 1'b0) {first} <= 1'bx;",
                "    else " + edge[0],
            ]
        else:
            lines += ["  always @(clock_) begin", "    " + edge[0]]
        lines += edge[1:] + ["    clock_last = clock_;", "  end"]
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog(pins[pin]['function'])};")
    elif state and state["kind"] == "latch":
        first, second = state["vars"]
        lines += [
            f"  reg {first};",
            f"  wire {second} = ~{first};",
            f"  wire enable_ = {verilog(state['enable'])};",
            f"  wire data_ = {verilog(state['data_in'])};",
            "  always @(enable_ or data_)",
            f"    if (enable_ === 1'b1) {first} = data_;",
            f"    else if (enable_ !== 1'b0 && {first} !== data_) {first} = 1'bx;",
        ]
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog(pins[pin]['function'])};")
    else:
        for pin in outputs:
            if "function" not in pins[pin]:
                sys.exit(f"liberty_cells: {cell['name']} pin {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = {}
    defined = set()
    for path in options.netlist:
        for module in gate_netlist.read(path).values():
            defined.add(module.name)
            for instance in module.instances:
                used[instance.master] = used.get(instance.master, False) or bool(instance.pins)

    cells = {}
    for path in options.lib:
        read_liberty(path, set(used) - defined, cells)

    models = []
    others = []
    for name in sorted(used):
        if name in defined:
            continue
        if name in cells:
            models.append(model(cells[name]))
        elif not used[name]:
            # fill, decap and tap cells have no logic and no Liberty
            models.append(f"module {name} ();\nendmodule")
        else:
            others.append(name)
    with open(options.out, "w") as handle:
        handle.write(f"// python3 scripts/liberty_cells.py {' '.join(sys.argv[1:])}\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"liberty_cells: {len(models)} cells written to {options.out}")
    if others:
        print(f"liberty_cells: left to other models: {' '.join(others)}")


if __name__ == "__main__":
    main()
