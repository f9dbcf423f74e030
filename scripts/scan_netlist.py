# ============================================================================
# scan_netlist.py
# Gate-level netlist reader for the scan scripts
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()[1]
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if bits:
                        module.ranges[name] = bits
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.take()[1] == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, self.take()[1])
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def expression(self, module):
        """Bits of a net expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            width, _, digits = value.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return [f"{value}[{bit}]" for bit in bit_range(msb, lsb)]
        if value in module.ranges:
            return [f"{value}[{bit}]" for bit in bit_range(*module.ranges[value])]
        return [value]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def port_bits(module, name):
    if name in module.ranges:
        return [f"{name}[{bit}]" for bit in bit_range(*module.ranges[name])]
    return [name]
