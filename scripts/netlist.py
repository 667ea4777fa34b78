# Structural netlist reader

import os
import re

TOKEN = re.compile(r"""
    (\\\S+)                              # escaped name
  | ([A-Za-z_][\w$]*(?:\[\d+\])?)        # name, or one bit of a bus
  | (\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+) # sized constant
  | (\d+)                                # number
  | ([()\[\]{},.;:\#=])                  # punctuation
  | (\S)                                 # anything else
""", re.X)

CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_SUFFIXES = ("L", "SL")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    # Name the nets of one port, most significant bit first
    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def width(self, port):
        return len(self.port_bits(port))


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, punctuation, other = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("punct", punctuation or other)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.peek()[1] != ";":
            self.take()
        self.take(";")

    # Read one connection: a net, a constant or a concatenation, as a list of bits
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if self.peek()[1] == ")":
            return []
        kind, value = self.peek()
        self.take()
        if kind == "name" and self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return [value]


def read_modules(path):
    with open(path) as source:
        reader = Reader(source.read())
    modules = {}
    while reader.peek()[0] != "end":
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.take("(")
        while reader.peek()[1] != ")":
            name = reader.take()
            if name != ",":
                module.ports.append(name)
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            keyword = reader.take()
            if keyword in DECLARATIONS:
                bounds = None
                if reader.peek()[1] == "[":
                    reader.take("[")
                    msb = int(reader.take())
                    reader.take(":")
                    lsb = int(reader.take())
                    reader.take("]")
                    bounds = (msb, lsb)
                while True:
                    name = reader.take()
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if bounds:
                        module.ranges[name] = bounds
                    if reader.take() == ";":
                        break
            elif keyword in ("assign", "parameter", "localparam", "defparam"):
                reader.skip_statement()
            else:
                if reader.peek()[1] == "#":
                    reader.take("#")
                    depth = 0
                    while True:
                        value = reader.take()
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0:
                            break
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression()
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(keyword, name, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# Give the cell models a copy for each Vt, because the kit's models carry the RVT names alone
def cell_models(cells, work):
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    for group in CELL_GROUPS:
        matches = [name for name in sorted(os.listdir(cells)) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(matches) != 1:
            raise ValueError(f"expected one {group} model in {cells}, found {len(matches)}")
        with open(os.path.join(cells, matches[0])) as source:
            text = source.read()
        for suffix in VT_SUFFIXES:
            path = os.path.join(folder, f"{group}_{suffix}.v")
            with open(path, "w") as target:
                target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(path)
    return files
