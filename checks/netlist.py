"""Reader for structural Verilog netlists, as synthesis and the router write them."""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

# constant bits are not nets
CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}          # pin name -> list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}    # port -> input, output or inout
        self.ranges = {}        # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []       # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.port_order if self.directions.get(port) == direction
                for bit in self.bits(port)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "const":
            value = re.sub(r"\s", "", value)
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(text):
    size, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("?", "z")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.path = path

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword != "module":
                self.fail(f"expected 'module', found '{keyword}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        vector = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            vector = (msb, lsb)
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if vector is not None:
                module.ranges[name] = vector
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.position][0] if self.position < len(self.tokens) else None
        if kind == "const":
            return constant_bits(self.take())
        if kind == "number":
            return constant_bits(f"32'd{self.take()}")
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f"assignment of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    break
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {instance.name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        modules.update(Parser(text, path).modules())
    if not modules:
        raise NetlistError("no module in " + " ".join(map(str, paths)))
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} is not in the netlist")
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("cannot tell the top module: " + ", ".join(m.name for m in tops))
    return tops[0]


def pin_bits(module, instance, pin, modules):
    """(pin bit name, net bit) pairs of one pin, using the child's port range where it is known."""
    bits = instance.pins[pin]
    child = modules.get(instance.master)
    if child is not None and pin in child.ranges:
        names = child.bits(pin)
    elif len(bits) == 1:
        names = [pin]
    else:
        names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
    if len(names) != len(bits):
        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for a port of {len(names)}")
    return list(zip(names, bits))


class Nets:
    """Connectivity of one module, with assigned nets joined."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if b in CONSTANTS:
                    continue
                self.join(a, b)
        self.pins = {}          # net -> list of (instance, pin bit)
        self.ports = {}         # net -> list of port bits
        self.tied = {}          # net -> constant
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if b in CONSTANTS:
                    self.tied[self.find(a)] = b
        for instance in module.instances:
            for pin in instance.pins:
                for name, bit in pin_bits(module, instance, pin, modules):
                    if bit in CONSTANTS:
                        continue
                    self.pins.setdefault(self.find(bit), []).append((instance, name))
        for port in module.port_order:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, bit):
        return self.find(bit)
