"""Structural netlist reader"""

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PORT_TOKEN = re.compile(r"\b(input|output|inout)\b([^;]*);")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*[(;]", re.M)


def cell_name(name):
    """Map a kit cell of any threshold voltage to its RVT model."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """List a net's bits, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction
                for bit in self.bits(port)]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = [f"1'b{digit}" for digit in digits]
            else:
                number = int(digits, {"h": 16, "o": 8, "d": 10}[base])
                bits = [f"1'b{digit}" for digit in format(number, "b")]
            count = int(width) if width else len(bits)
            bits = ["1'b0"] * (count - len(bits)) + bits
            return bits[-count:]
        name = plain(self.take())
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_modules(path):
    """Parse every module of a flat structural netlist."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    reader = Reader(TOKEN.findall(text))
    modules = {}
    while reader.position < len(reader.tokens):
        if reader.take() != "module":
            continue
        module = Module(plain(reader.take()))
        modules[module.name] = module
        if reader.peek() == "(":
            reader.take()
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(plain(token))
            reader.take(")")
        reader.take(";")
        while True:
            token = reader.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = plain(reader.take())
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if reader.take() == ";":
                        break
            elif token == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns.extend(zip(left, right))
            else:
                cell = plain(token)
                if reader.peek() == "#":
                    reader.skip_to(")")
                name = plain(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take()
                        continue
                    reader.take(".")
                    pin = plain(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
    return modules


def read_kit_pins(directory):
    """Return {cell: {pin: direction}} from the kit's behavioural models."""
    cells = {}
    for entry in sorted(os.listdir(directory)):
        if not entry.endswith(".v"):
            continue
        with open(os.path.join(directory, entry)) as source:
            text = source.read()
        for body in re.split(r"\bendmodule\b", text):
            found = MODULE.search(body)
            if not found:
                continue
            pins = {}
            for direction, names in PORT_TOKEN.findall(body[found.end():]):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    pins[name] = direction
            cells[found.group(1)] = pins
    return cells
