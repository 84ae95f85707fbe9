# Gate-level netlist reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")

# Cells without logic, which a netlist for integration leaves out
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def display(name):
    """A name as reports print it, without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Reader:
    def __init__(self, text, keep_physical=True):
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.keep_physical = keep_physical

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError(f"netlist ends early, expected {expected}")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise ValueError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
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
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in ("supply0", "supply1", "tri"):
                self.skip_statement()
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            raise ValueError(f"parameters on an instance of {master} are not expected")
        name = self.take()
        if not self.keep_physical and PHYSICAL.match(master):
            self.skip_statement()
            return
        instance = Instance(master, name)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ValueError(f"instance {display(name)} twice in {module.name}")
        module.instances[name] = instance

    def expression(self, module):
        """The bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            size, value = token.split("'", 1)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def read(path, keep_physical=True):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    try:
        return Reader(text, keep_physical).modules()
    except (ValueError, KeyError) as error:
        raise SystemExit(f"netlist: cannot read {path}: {error}")


def strip_physical(source, target):
    """Copy a netlist without its fill, tap and decap cells, which hold no logic."""
    statement = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\s*\)\s*;\s*$")
    dropped = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if statement.match(line):
                dropped += 1
            else:
                out.write(line)
    return dropped


def main():
    if len(sys.argv) != 4 or sys.argv[1] != "strip":
        raise SystemExit("usage: handoff_netlist.py strip IN OUT")
    dropped = strip_physical(sys.argv[2], sys.argv[3])
    modules = read(sys.argv[3])
    left = sum(1 for module in modules.values() for instance in module.instances.values()
               if PHYSICAL.match(instance.master))
    if left:
        raise SystemExit(f"netlist: FAIL, {left} fill, tap or decap cells left in {sys.argv[3]}")
    cells = sum(len(module.instances) for module in modules.values())
    print(f"netlist: {sys.argv[3]}, {cells} cells, {dropped} fill, tap and decap cells left out")


if __name__ == "__main__":
    main()
