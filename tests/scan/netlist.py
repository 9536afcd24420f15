import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield match.group()


def constant_bits(number):
    width, _, value = number.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(f"{int(digit, 16):04b}" if digit not in "xz" else digit * 4 for digit in digits)
    else:
        text = f"{int(digits, 8 if base == 'o' else 10):b}"
    size = int(width) if width else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in text]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item[0].isdigit() or item[0] == "'":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.peek()
            if item == "endmodule":
                self.take()
                return module
            if item in DIRECTIONS or item == "wire":
                self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if item in DIRECTIONS:
                        module.directions[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif item in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                self.skip_statement()
            else:
                cell = self.take()
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    parser = Parser(open(path).read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


MODULE_TEXT = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def output_pins(paths):
    outputs = {}
    for path in paths:
        for match in MODULE_TEXT.finditer(open(path).read()):
            pins = set()
            for statement in match.group(2).split(";"):
                direction = None
                for piece in statement.replace("(", ",").replace(")", ",").split(","):
                    words = IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", "", piece))
                    if not words:
                        continue
                    if words[0] in DIRECTIONS:
                        direction = words[0]
                    elif len(words) > 1:
                        direction = None
                    if direction == "output":
                        pins.add(words[-1])
            outputs[match.group(1)] = pins
    return outputs
