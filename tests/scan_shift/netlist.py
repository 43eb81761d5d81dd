# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


class Instance:
    def __init__(self, cell, name, pins, offset):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.offset = offset


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if "x" in digits or "z" in digits:
        raise NetlistError(f"unknown bits in constant {text}")
    width = int(size) if size else 32
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Reader:
    """Read the modules of a gate-level netlist into instances and pin bits."""

    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{path}:{line}: unexpected character '{match.group()}'")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.text = text
        self.position = 0

    def line(self):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail(f"expected module, found '{self.peek()[1]}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unparsed statement at '{keyword}'")

    def declaration(self, module):
        kind = self.take()[1]
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            module.widths[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, module):
        """Bits of one connection, most significant first."""
        kind, value, _ = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.bits(module)
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take(kind="number")[1])
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take(kind="number")[1])
                self.take("]")
            elif module.widths.get(value):
                high, low = module.widths[value]
            else:
                return [value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        self.fail(f"unparsed connection at '{value}'")

    def assignment(self, module):
        self.take("assign")
        target = self.bits(module)
        self.take("=")
        source = self.bits(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assignment of unequal widths")
        for target_bit, source_bit in zip(target, source):
            module.aliases[target_bit] = source_bit

    def instance(self, module):
        cell = self.take(kind="name")[1]
        offset = self.peek()[2]
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.bits(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, offset))


def read_modules(path):
    return Reader(path).modules()


def port_bits(module, name):
    """Bits of a port, most significant first."""
    if not module.widths[name]:
        return [name]
    high, low = module.widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
