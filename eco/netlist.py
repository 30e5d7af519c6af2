"""Flat gate-level netlists"""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],.:;=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)


class ParseError(Exception):
    pass


class Library:
    """Pin directions of the cells and macros, from their LEF."""

    def __init__(self, lef_files):
        self.pins = {}
        for path in lef_files:
            self._read(path)

    def _read(self, path):
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    self.pins[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                    self.pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif fields[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin]["direction"] = fields[1].lower()
                elif fields[0] == "USE" and macro and pin:
                    self.pins[macro][pin]["use"] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None

    def direction(self, master, pin):
        try:
            return self.pins[master][pin]["direction"]
        except KeyError:
            raise ParseError(f"no pin {pin} on {master} in the LEF") from None

    def bus_width(self, master, pin):
        prefix = pin + "["
        return sum(1 for name in self.pins.get(master, {}) if name.startswith(prefix))


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.widths = {}
        self.aliases = {}
        self._parse()
        self._connect()

    # tokens of the one module
    def _tokens(self):
        with open(self.path) as stream:
            text = COMMENT.sub(" ", stream.read())
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise ParseError(f"{self.path}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value

    def _parse(self):
        tokens = list(self._tokens())
        self._tokens_list = tokens
        position = 0

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise ParseError(f"{self.path}: unexpected end of file")
            kind, value = tokens[position]
            if expected is not None and value != expected:
                raise ParseError(f"{self.path}: expected {expected!r}, found {value!r} at token {position}")
            position += 1
            return kind, value

        def expression():
            kind, value = take()
            if value == "{":
                items = []
                while True:
                    items.extend(expression())
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return items
            if kind == "constant":
                bits = constant_bits(value)
                return [f"1'b{bit}" for bit in bits]
            if kind != "name":
                raise ParseError(f"{self.path}: expected a net, found {value!r}")
            if peek() == "[":
                take("[")
                _, high = take()
                if peek() == ":":
                    take(":")
                    _, low = take()
                    take("]")
                    step = -1 if int(high) >= int(low) else 1
                    return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            if value in self.widths:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        def constant_bits(text):
            size, _, rest = text.partition("'")
            base = rest.lstrip("sS")[0].lower()
            digits = rest.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                value = int(digits, {"h": 16, "d": 10}[base])
                digits = bin(value)[2:]
            width = int(size) if size else len(digits)
            return digits.rjust(width, "0")[-width:]

        take("module")
        _, self.name = take()
        while peek() != ";":
            take()
        take(";")
        while peek() != "endmodule":
            _, word = take()
            if word in ("input", "output", "inout", "wire"):
                high = low = None
                if peek() == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                while True:
                    _, name = take()
                    if high is not None:
                        self.widths[name] = (high, low)
                    if word != "wire":
                        if high is None:
                            self.ports[name] = word
                        else:
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = word
                if peek() == "#":
                    raise ParseError(f"{self.path}: parameters on instance of {master}")
                _, name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    _, pin = take()
                    take("(")
                    nets = [] if peek() == ")" else expression()
                    take(")")
                    if len(nets) == 1 and pin in self.library.pins.get(master, {}):
                        pins[pin] = nets[0]
                    elif nets:
                        width = self.library.bus_width(master, pin)
                        if width != len(nets):
                            raise ParseError(f"{self.path}: {name}.{pin} takes {len(nets)} bits, the LEF has {width}")
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{width - 1 - index}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if master not in self.library.pins:
                    raise ParseError(f"{self.path}: {name} is a {master}, which no LEF defines")
                self.cells[name] = (master, pins)
        del self._tokens_list

    # drivers and loads of every net
    def _connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for target, source in self.aliases.items():
            if self.ports.get(target) == "output":
                self.loads[self.resolve(source)].append(("port", target))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                net = self.resolve(net)
                if direction == "output":
                    if net in self.drivers:
                        raise ParseError(f"{self.path}: {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise ParseError(f"{self.path}: {name}/{pin} is {direction}")
        for name, direction in self.ports.items():
            if direction == "output" and name not in self.aliases:
                self.loads[name].append(("port", name))

    def rename(self, mapping):
        """Give cells other names, and connect the netlist again."""
        self.cells = {mapping.get(name, name): entry for name, entry in self.cells.items()}
        self.drivers = {}
        self.loads = defaultdict(list)
        self._connect()

    def resolve(self, net):
        seen = 0
        while net in self.aliases and self.ports.get(net) != "input":
            net = self.aliases[net]
            seen += 1
            if seen > 16:
                raise ParseError(f"{self.path}: assign loop at {net}")
        return net

    def net_of(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        return None if net is None else self.resolve(net)
