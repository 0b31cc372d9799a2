"""Reader for the flat structural netlists that the layout writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read(path):
    """Modules by name, with each instance pin given as a list of bit nets, MSB first."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def concat():
        token = take()
        if token == ")":
            return []
        if token == "{":
            nets = []
            while True:
                nets.append(take())
                separator = take()
                if separator == "}":
                    break
            take()
            return nets
        take()
        return [token]

    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            while take() != ";":
                pass
        elif token == "endmodule":
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            names = []
            while True:
                item = take()
                if item == ";":
                    break
                if item.startswith("[") and ":" in item:
                    high, low = item[1:-1].split(":")
                    width = (int(high), int(low))
                elif item != ",":
                    names.append(item)
            for name in names:
                if width is not None:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
        elif token == "assign":
            target = take()
            take()
            source = take()
            take()
            module.assigns.append((target, source))
        elif module is not None:
            instance = Instance(token, take())
            take()
            while True:
                item = take()
                if item == ")":
                    break
                if item == ".":
                    pin = take()
                    take()
                    instance.pins[pin] = concat()
            take()
            module.instances.append(instance)
    return modules


def pin_bits(instance, pin, width):
    """Bit nets of a bus pin, index 0 first."""
    nets = instance.pins.get(pin, [])
    if len(nets) == 1 and width > 1:
        return [f"{nets[0]}[{index}]" for index in range(width)]
    return list(reversed(nets))


def port_directions(path):
    """Pin directions of every module in a file of cell models."""
    directions = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = directions.setdefault(words[1], {})
            elif words[0] in ("input", "output") and module is not None:
                for name in words[1:]:
                    module[name] = words[0]
    return directions
