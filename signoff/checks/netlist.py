"""Reader for the flat gate-level Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for token in TOKEN.findall(strip_comments(text)):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                names = self.names()
                for name in names:
                    if token != "wire":
                        module.direction[name] = token
                    if width is not None:
                        module.width[name] = width
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(token))

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def names(self):
        names = [self.take()]
        while self.peek() == ",":
            self.take()
            names.append(self.take())
        self.take(";")
        return names

    def instance(self, master):
        if self.peek() == "#":
            raise ValueError(f"parameters on an instance of {master} are not expected in a netlist")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return instance

    def expression(self):
        """A net, a bit, a part, a constant or a concatenation, as a list of bits with the most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ValueError(f"unexpected {separator!r} in a concatenation")
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(size)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return [token]


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def bits_of(module, name):
    """The bit names of a port or wire, most significant first."""
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]
