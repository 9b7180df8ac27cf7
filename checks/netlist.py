# Reader for the flat gate-level netlists that synthesis and layout write
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read(path):
    """All modules of a netlist file, by name."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value == "module":
            module, position = read_module(stream, position + 1)
            modules[module.name] = module
        else:
            position += 1
    return modules


def read_module(stream, position):
    module = Module(stream[position][1])
    position += 1
    if stream[position][1] == "(":
        position += 1
        while stream[position][1] != ")":
            if stream[position][0] in ("name", "escaped"):
                module.ports.append(stream[position][1])
            position += 1
        position += 1
    position += 1
    while True:
        statement = []
        while stream[position][1] != ";" or stream[position][0] != "symbol":
            if stream[position] == ("name", "endmodule"):
                return module, position + 1
            statement.append(stream[position])
            position += 1
        position += 1
        if statement:
            read_statement(module, statement)


def read_range(statement, position):
    high = int(statement[position + 1][1])
    low = int(statement[position + 3][1])
    return (high, low), position + 5


def read_statement(module, statement):
    head = statement[0][1]
    if head in ("input", "output", "inout", "wire"):
        position = 1
        span = None
        if statement[position][1] == "[":
            span, position = read_range(statement, position)
        for kind, value in statement[position:]:
            if kind in ("name", "escaped"):
                if span is not None:
                    module.ranges[value] = span
                if head != "wire":
                    module.direction[value] = head
        return
    if head == "assign":
        equals = [index for index, token in enumerate(statement) if token == ("symbol", "=")][0]
        left = expression(module, statement[1:equals])
        right = expression(module, statement[equals + 1:])
        module.assigns.extend(zip(left, right))
        return
    cell = head
    position = 1
    if statement[position][1] == "#":
        raise ValueError(f"parameterized instance of {cell} is not supported")
    instance = Instance(statement[position][1], cell)
    position += 2
    depth = 0
    pin = None
    start = None
    for index in range(position, len(statement)):
        kind, value = statement[index]
        if kind == "symbol" and value == "." and depth == 0:
            pin = statement[index + 1][1]
        elif kind == "symbol" and value == "(":
            if depth == 0:
                start = index + 1
            depth += 1
        elif kind == "symbol" and value == ")":
            depth -= 1
            if depth == 0 and pin is not None:
                instance.pins[pin] = expression(module, statement[start:index])
                pin = None
    module.instances[instance.name] = instance


def expression(module, items):
    """Bit names of a connection, most significant first; constants as '0' and '1'."""
    if not items:
        return []
    if items[0] == ("symbol", "{"):
        result = []
        depth = 0
        part = []
        for kind, value in items[1:-1]:
            if kind == "symbol" and value == "{":
                depth += 1
            elif kind == "symbol" and value == "}":
                depth -= 1
            if kind == "symbol" and value == "," and depth == 0:
                result.extend(expression(module, part))
                part = []
            else:
                part.append((kind, value))
        result.extend(expression(module, part))
        return result
    kind, value = items[0]
    if kind == "number":
        return constant_bits(value)
    if len(items) == 1:
        return module.bits(value)
    if items[1] == ("symbol", "["):
        if len(items) >= 6 and items[3] == ("symbol", ":"):
            high, low = int(items[2][1]), int(items[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [f"{value}[{items[2][1]}]"]
    raise ValueError(f"cannot read connection {items}")


def constant_bits(text):
    if "'" not in text:
        return list(format(int(text), "032b"))
    size, rest = text.split("'")
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    digits = digits.replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 10 if base == "d" else 8), "b")
    return list(bits.rjust(width, "0")[-width:])


class Connectivity:
    """Drivers and loads of every net of one module; pins are (instance, pin, bit)."""

    def __init__(self, module, outputs_of):
        self.module = module
        self.driver = {}
        self.loads = {}
        for instance in module.instances.values():
            outputs = outputs_of(instance.cell)
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if net in ("0", "1"):
                        continue
                    if pin in outputs:
                        self.driver[net] = (instance.name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin, bit))
        for left, right in module.assigns:
            if right not in ("0", "1"):
                self.loads.setdefault(right, []).append(("=", left, 0))
            self.driver[left] = ("=", right, 0)
