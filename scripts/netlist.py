import gzip
import re
from collections import defaultdict
from pathlib import Path


class ParseError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.kind = "logic"
        self.gate_clock_pin = None
        self.gate_enable_pin = None
        self.functions = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        return self.kind == "logic" and len(self.inputs()) == 1 and len(self.outputs()) == 1

    def inverts(self):
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        return function in ("!A", "(!A)", "!(A)")


GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
TOKEN = re.compile(r"\w+\s*\([^()]*\)\s*\{|\{|\}|\w+\s*:\s*\"?[^;\"]*\"?\s*;")
KEYWORDS = ("cell", "pin", "bus", "direction", "ff", "latch", "clock", "memory", "function")


# Lines without a group, a brace or a wanted attribute are skipped unparsed, because the timing
# tables that make up most of a Liberty file are never needed here.
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        in_comment = False
        with open_text(path) as handle:
            for line in handle:
                if in_comment or "/*" in line:
                    text = ""
                    rest = line
                    while rest:
                        if in_comment:
                            end = rest.find("*/")
                            if end < 0:
                                rest = ""
                            else:
                                rest = rest[end + 2:]
                                in_comment = False
                        else:
                            start = rest.find("/*")
                            if start < 0:
                                text += rest
                                rest = ""
                            else:
                                text += rest[:start]
                                rest = rest[start + 2:]
                                in_comment = True
                    line = text
                if "{" not in line and "}" not in line and not any(word in line for word in KEYWORDS):
                    continue
                for token in TOKEN.findall(line):
                    if token == "}":
                        if not stack:
                            raise ParseError(f"{path}: unbalanced braces")
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
                        continue
                    if token == "{":
                        stack.append(("", ""))
                        continue
                    group = GROUP.match(token)
                    if group:
                        kind, argument = group.group(1), group.group(2).strip().strip('"')
                        stack.append((kind, argument))
                        if kind == "cell":
                            cell = LibertyCell(argument)
                            cells[argument] = cell
                        elif cell is not None and kind in ("ff", "ff_bank") and cell.kind == "logic":
                            cell.kind = "flop"
                        elif cell is not None and kind in ("latch", "latch_bank") and cell.kind == "logic":
                            cell.kind = "latch"
                        elif cell is not None and kind == "memory":
                            cell.kind = "memory"
                        continue
                    attribute = ATTRIBUTE.match(token)
                    if not attribute or cell is None:
                        continue
                    name, value = attribute.group(1), attribute.group(2).strip()
                    owner = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus", "cell")), None)
                    if owner is None:
                        continue
                    if owner[0] == "cell":
                        if name == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        continue
                    if owner[0] == "pin" and any(entry[0] == "bus" for entry in stack):
                        continue
                    pin = owner[1]
                    if name == "direction":
                        cell.directions[pin] = value
                    elif name == "function":
                        cell.functions[pin] = value
                    elif name == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif name == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock_pin = pin
                    elif name == "clock_gate_enable_pin" and value == "true":
                        cell.gate_enable_pin = pin
        if stack:
            raise ParseError(f"{path}: file ends inside a group")
    if not cells:
        raise ParseError("no Liberty cells read")
    return cells


VERILOG_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ParseError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = plain_name(value)
            kind = "word"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    width = int(width_text) if width_text else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def canonical(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # drivers and loads by bit, from Liberty directions; a pin that Liberty does not know stops the check
    def connect(self, liberty):
        for direction, bits in self.port_bits.items():
            for bit in bits:
                bit = self.canonical(bit)
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        # taps and fillers have no pins and no timing view
        physical = [name for name, instance in self.instances.items()
                    if instance.cell not in liberty and not instance.pins]
        for name in physical:
            del self.instances[name]
        for instance in self.instances.values():
            cell = liberty.get(instance.cell)
            if cell is None:
                raise ParseError(f"cell {instance.cell} of {instance.name} is in no Liberty file")
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ParseError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    bit = self.canonical(bit)
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        if bit in self.drivers and not is_constant(bit):
                            raise ParseError(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance.name, pin_bit)
                    else:
                        self.loads[bit].append((instance.name, pin_bit))

    def pin_bit(self, instance, pin):
        bits = self.instances[instance].pins.get(pin)
        if not bits or bits[0] is None:
            return None
        return self.canonical(bits[0])


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise ParseError("unexpected end of file")
        if value is not None and token[1] != value:
            raise ParseError(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_parenthesis(self):
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def bounds(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # a net expression as a list of bits, most significant first
    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = self.expression(netlist)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(netlist))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "word":
            raise ParseError(f"unexpected {value!r} in a connection")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return netlist.bits_of(name)


DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg")


def read_verilog(path, top=None):
    with open_text(path) as handle:
        tokens = tokenize(handle.read())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            parser.take()
            continue
        parser.take()
        name = parser.take()[1]
        modules[name] = parser.position
        while True:
            value = parser.take()[1]
            if value == "endmodule":
                break
    if not modules:
        raise ParseError(f"{path}: no module")
    if top is None:
        if len(modules) > 1:
            raise ParseError(f"{path}: {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")

    netlist = Netlist(top)
    parser.position = modules[top]
    if parser.peek()[1] == "(":
        parser.skip_parenthesis()
    parser.take(";")
    pending = []
    while True:
        kind, value = parser.peek()
        if value == "endmodule":
            break
        if value in DECLARATIONS:
            parser.take()
            while parser.peek()[1] in ("wire", "reg", "logic", "signed"):
                parser.take()
            bounds = parser.bounds() if parser.peek()[1] == "[" else None
            while True:
                name = parser.take()[1]
                if bounds:
                    netlist.ranges[name] = bounds
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = value
                if value in ("supply0", "supply1"):
                    netlist.aliases[name] = "1'b0" if value == "supply0" else "1'b1"
                if parser.peek()[1] == ",":
                    parser.take()
                    continue
                parser.take(";")
                break
            continue
        if value == "assign":
            parser.take()
            pending.append(parser.position)
            parser.skip_statement()
            continue
        if kind != "word":
            raise ParseError(f"{path}: unexpected {value!r} in module {top}")
        cell = parser.take()[1]
        if parser.peek()[1] == "#":
            parser.take()
            parser.skip_parenthesis()
        name = parser.take()[1]
        if name in modules:
            raise ParseError(f"{path}: {name} is a module; only flat netlists are read")
        instance = Instance(name, cell)
        pending.append((instance, parser.position))
        parser.skip_statement()
        netlist.instances[name] = instance

    if not netlist.ports:
        raise ParseError(f"{path}: module {top} declares no ports")
    for port, direction in netlist.ports.items():
        netlist.port_bits.setdefault(direction, []).extend(netlist.bits_of(port))

    for entry in pending:
        if isinstance(entry, int):
            parser.position = entry
            left = parser.expression(netlist)
            parser.take("=")
            right = parser.expression(netlist)
            parser.take(";")
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            for target, source in zip(left, right[-len(left):]):
                netlist.aliases[target] = source
            continue
        instance, position = entry
        if instance.cell in modules:
            raise ParseError(f"{path}: {instance.name} instantiates module {instance.cell}; only flat netlists are read")
        parser.position = position
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.take()[1]
            parser.take("(")
            bits = [None] if parser.peek()[1] == ")" else parser.expression(netlist)
            parser.take(")")
            instance.pins[pin] = bits
            if parser.peek()[1] == ",":
                parser.take()
        parser.take(")")
    return netlist


def under(name, prefix):
    return name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/")


class ClockTrace:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.memo = {}
        self.active = set()

    # root, clock gates and every instance on the way up from a clock net
    def trace(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.active:
            raise ParseError(f"clock path loops at {bit}")
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            raise ParseError(f"clock net {bit} has no driver")
        if driver[0] == "port":
            result = (driver[1], (), ())
        else:
            instance = self.netlist.instances[driver[0]]
            cell = self.liberty[instance.cell]
            if cell.kind in ("flop", "latch"):
                result = (f"register {instance.name}", (), ())
            elif cell.kind == "gate" or cell.is_buffer():
                pin = cell.gate_clock_pin if cell.kind == "gate" else cell.inputs()[0]
                upstream = self.netlist.pin_bit(instance.name, pin)
                if upstream is None:
                    raise ParseError(f"clock pin {pin} of {instance.name} is open")
                self.active.add(bit)
                root, gates, passed = self.trace(upstream)
                self.active.discard(bit)
                if cell.kind == "gate":
                    gates = gates + (instance.name,)
                result = (root, gates, passed + (instance.name,))
            else:
                raise ParseError(f"clock net {bit} is driven by {instance.cell} {instance.name}, neither a buffer nor a clock gate")
        self.memo[bit] = result
        return result
