#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NAME = "handoff_liberty"
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|.', re.S)
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
PUNCTUATION = set("{}();:,")


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "\\":
            raise Unparsed(f"line {line}: stray backslash")
        if token == '"':
            raise Unparsed(f"line {line}: unterminated string")
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            # a quoted word is never punctuation, so only bare tokens are marked
            yield line, token.strip('"') if token.startswith('"') else token, token in PUNCTUATION
        line += token.count("\n")


def parse_liberty(path):
    tokens = list(liberty_tokens(path))
    stack = []
    root = None
    index = 0

    def mark(position):
        return tokens[position][1] if position < len(tokens) and tokens[position][2] else None

    while index < len(tokens):
        line, word, punctuation = tokens[index]
        if punctuation:
            if word == "}" and stack:
                stack.pop()
            elif word != ";":
                raise Unparsed(f"line {line}: unexpected {word}")
            index += 1
            continue
        following = mark(index + 1)
        if following == ":":
            if not stack or index + 2 >= len(tokens) or tokens[index + 2][2]:
                raise Unparsed(f"line {line}: attribute {word} has no value or lies outside the library")
            stack[-1].attributes[word] = tokens[index + 2][1]
            index += 3
        elif following == "(":
            close = index + 2
            while close < len(tokens) and mark(close) not in (")", "{", "}", ";"):
                close += 1
            if mark(close) != ")":
                raise Unparsed(f"line {line}: {word} ( is not closed")
            names = [token for _, token, bare in tokens[index + 2:close] if not (bare and token == ",")]
            index = close + 1
            if mark(index) == "{":
                group = Group(word, names)
                if stack:
                    stack[-1].groups.append(group)
                elif root is None:
                    root = group
                else:
                    raise Unparsed(f"line {line}: a second library group")
                stack.append(group)
                index += 1
        else:
            raise Unparsed(f"line {line}: cannot read {word} {tokens[index + 1][1] if index + 1 < len(tokens) else ''}")
    if stack:
        raise Unparsed(f"group {stack[-1].kind} ({', '.join(stack[-1].names)}) is not closed")
    if root is None or root.kind != "library":
        raise Unparsed("no library group")
    return root


def bit_range(text, where):
    try:
        return int(text)
    except (TypeError, ValueError):
        raise Unparsed(f"{where}: expected a whole number, got {text}") from None


def liberty_ports(path, top):
    library = parse_liberty(path)
    types = {}
    for group in library.children("type"):
        attributes = group.attributes
        where = f"type {group.names[0]}"
        first = bit_range(attributes.get("bit_from"), where)
        last = bit_range(attributes.get("bit_to"), where)
        width = bit_range(attributes.get("bit_width"), where)
        if width != abs(first - last) + 1:
            raise Unparsed(f"{where}: bit_width {width} does not match bits {first} to {last}")
        types[group.names[0]] = (first, last)

    cells = [group for group in library.children("cell") if group.names == [top]]
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells named {top} in library {library.names[0]}")
    cell = cells[0]
    if cell.children("bundle"):
        raise Unparsed(f"cell {top} has bundles, which are not read")

    ports = {}
    problems = []
    for pin in cell.children("pin"):
        for name in pin.names:
            ports[name] = (pin.attributes.get("direction"), None)
    for bus in cell.children("bus"):
        name = bus.names[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise Unparsed(f"bus {name} has type {kind}, which the library does not define")
        direction = bus.attributes.get("direction")
        first, last = types[kind]
        for member in bus.children("pin"):
            for bits in member.names:
                found = re.fullmatch(re.escape(name) + r"\[(\d+)(?::(\d+))?\]", bits)
                if not found:
                    raise Unparsed(f"bus {name} holds pin {bits}")
                ends = [int(found.group(1)), int(found.group(2) or found.group(1))]
                if not all(min(first, last) <= bit <= max(first, last) for bit in ends):
                    problems.append(f"bus {name} holds pin {bits}, outside its bits {first} to {last}")
                if member.attributes.get("direction", direction) != direction:
                    problems.append(f"pin {bits} is {member.attributes['direction']} in bus {name} of {direction}")
        ports[name] = (direction, (first, last))
    return library.names[0], ports, problems


def netlist_ports(path, top):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unparsed(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unparsed(f"module {top} has no endmodule")

    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\s+)*"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:" + IDENTIFIER + r")(?:\s*,\s*(?:"
                             + IDENTIFIER + r"))*)\s*")
    listed = header.group(1)
    ansi = re.search(r"\b(input|output|inout)\b", listed)
    ports = {}
    if ansi:
        if re.match(r"\s*(?:input|output|inout)\b", listed) is None:
            raise Unparsed(f"module {top}: the port list mixes names and declarations")
        statements = re.split(r",(?=\s*(?:input|output|inout)\b)", listed)
    else:
        body = text[header.end():end]
        statements = [match.group(0) for match in re.finditer(r"\b(?:input|output|inout)\b[^;]*", body)]
    for statement in statements:
        found = declaration.fullmatch(statement.strip() + " ")
        if not found:
            raise Unparsed(f"module {top}: cannot read the declaration {statement.strip()[:80]}")
        direction, msb, lsb, names = found.groups()
        width = (int(msb), int(lsb)) if msb is not None else None
        for name in re.findall(IDENTIFIER, names):
            ports[name.strip()] = (direction, width)
    if not ansi:
        order = [name.strip() for name in listed.split(",") if name.strip()]
        missing = [name for name in order if name not in ports]
        if missing:
            raise Unparsed(f"module {top}: ports without a declaration: {' '.join(missing[:5])}")
        if set(ports) - set(order):
            raise Unparsed(f"module {top}: declarations of names not in the port list: "
                           f"{' '.join(sorted(set(ports) - set(order))[:5])}")
    if not ports:
        raise Unparsed(f"module {top} has no ports")
    return ports


def shape(width):
    return "a single bit" if width is None else f"[{width[0]}:{width[1]}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            print(f"{NAME}: cannot read {path}")
            print(f"{NAME}: FAILED, the check cannot run")
            return 1
    try:
        netlist = netlist_ports(args.netlist, args.top)
    except (Unparsed, OSError) as error:
        print(f"{NAME}: {args.netlist}: {error}")
        print(f"{NAME}: FAILED, the check cannot run")
        return 1
    buses = sum(width is not None for _, width in netlist.values())
    print(f"{NAME}: {args.top} has {len(netlist)} ports in {args.netlist}, {buses} of them buses")

    faults = []
    for path in args.liberty:
        try:
            library, ports, problems = liberty_ports(path, args.top)
        except (Unparsed, OSError) as error:
            print(f"{NAME}: {path}: {error}")
            print(f"{NAME}: FAILED, the check cannot run")
            return 1
        before = len(faults)
        faults += [f"{path}: {problem}" for problem in problems]
        for name in sorted(set(netlist) - set(ports)):
            faults.append(f"{path}: port {name} of the netlist is missing")
        for name in sorted(set(ports) - set(netlist)):
            faults.append(f"{path}: pin {name} ({ports[name][0]}) is not a port of the netlist")
        for name in sorted(set(ports) & set(netlist)):
            direction, width = ports[name]
            if direction != netlist[name][0]:
                faults.append(f"{path}: {name} is {direction} in the library, {netlist[name][0]} in the netlist")
            if width != netlist[name][1]:
                faults.append(f"{path}: {name} is {shape(width)} in the library, "
                              f"{shape(netlist[name][1])} in the netlist")
        print(f"{NAME}: {path}: library {library}, {len(ports)} ports, "
              f"{'matching' if len(faults) == before else f'{len(faults) - before} differing'}")

    for fault in faults:
        print(f"{NAME}: {fault}")
    if faults:
        print(f"{NAME}: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"{NAME}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
