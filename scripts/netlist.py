"""Reader of structural Verilog netlists as the layout flow writes them."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(),;.{}\[\]:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError("unparsed text %r" % match.group())
        result.append(match.group())
    return result


def constant_bits(token, width=None):
    """Bits of a sized constant, most significant first, as '1'b0' or '1'b1' names."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        value = int(token)
        size = width or 32
        return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(size))]
    size = int(match.group(1)) if match.group(1) else (width or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * size
    value = int(digits, base)
    return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(size))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: unexpected end" % self.path)
        if expected is not None and token != expected:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.path, expected, token, self.position))
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise NetlistError("%s: unexpected %r outside a module" % (self.path, token))
        return found

    def range_of(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                bounds = None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    bounds = self.range_of()
                while True:
                    name = self.take()
                    module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(token))

    def instance(self, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        return (master, name, pins)

    def expression(self):
        token = self.take()
        if token == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if re.match(r"^\d", token):
            return ("constant", token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", token, high, low)
        return ("name", token)


def bits_of(module, expression, width=None):
    """The nets of an expression, most significant bit first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "constant":
        return constant_bits(expression[1], width)
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    name = expression[1]
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_netlists(paths):
    """Every module of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens_of(handle.read()), path).modules())
    return modules
