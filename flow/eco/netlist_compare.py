#!/usr/bin/env python3
# Fan-in cone compare of two netlists

import argparse
import functools
import gzip
import hashlib
import re
import shutil
import sys
import tempfile
from pathlib import Path


class Unreadable(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)


def read_lefs(paths):
    """Pin directions and class of every LEF macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": [], "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1:]
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words == ["END", pin]:
                pin = None
            elif words == ["END", name]:
                macro = None
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def read_liberty(paths):
    """Cells that hold state or gate a clock, and the function of every other cell's outputs."""
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
    state = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)
    pin = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
    direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
    function = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"")
    sequential = set()
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if state.search(text, start, end):
                sequential.add(name)
                continue
            body = text[start:end]
            pins = list(pin.finditer(body))
            outputs = {}
            for number, match in enumerate(pins):
                piece = body[match.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                kind = direction.search(piece)
                logic = function.search(piece)
                if kind and kind.group(1) == "output" and logic:
                    outputs[match.group(1)] = Function(logic.group(1), f"{name}/{match.group(1)}")
            functions[name] = outputs
    if not functions and not sequential:
        raise Unreadable("no Liberty cells read")
    return sequential, functions


class Function:
    """A Liberty function, compiled to act on bit-parallel integers."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)
        if "".join(self.words) != re.sub(r"\s+", "", text):
            raise Unreadable(f"{where}: cannot read function '{text}'")
        self.position = 0
        self.inputs = []
        source = self.either()
        if self.position != len(self.words):
            raise Unreadable(f"{where}: cannot read function '{text}'")
        self.evaluate = eval(f"lambda value, full: {source}")

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.differ()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.differ())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def differ(self):
        factors = [self.unary()]
        while self.peek() == "^":
            self.position += 1
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary(self):
        word = self.peek()
        if word is None:
            raise Unreadable(f"{self.where}: function '{self.text}' ends early")
        self.position += 1
        if word == "!":
            source = f"(full ^ {self.unary()})"
        elif word == "(":
            source = self.either()
            if self.peek() != ")":
                raise Unreadable(f"{self.where}: unbalanced function '{self.text}'")
            self.position += 1
        elif word in ("0", "1"):
            source = "0" if word == "0" else "full"
        elif re.match(r"[A-Za-z_]", word):
            if word not in self.inputs:
                self.inputs.append(word)
            source = f"value[{word!r}]"
        else:
            raise Unreadable(f"{self.where}: unexpected '{word}' in function '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            source = f"(full ^ {source})"
        return source


class Library:
    """LEF pins, sequential cells and the canonical signature of a gate's output."""

    def __init__(self, lefs, libs):
        self.masters = read_lefs(lefs)
        self.sequential, self.functions = read_liberty(libs)
        self.constants = {digest("const 0"): 0, digest("const 1"): 1}
        self.inverse = {}
        self.tables = {}

    def inputs(self, master):
        return [pin for pin, view in self.masters[master]["pins"].items()
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]

    def is_buffer(self, master):
        """A gate of one input and one output that repeats it."""
        inputs = self.inputs(master)
        outputs = self.functions.get(master, {})
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = next(iter(outputs.values()))
        return self.table(function, {inputs[0]: 0b10}, {}, 2) == 0b10

    def start_values(self, start, patterns):
        """Random values of a start point, the same for its name in every netlist."""
        kind, name, pin = start
        if kind == "const":
            return (1 << patterns) - 1 if name == "1" else 0
        seed = hashlib.shake_256(repr(start).encode()).digest(patterns // 8)
        return int.from_bytes(seed, "little")

    def start_signature(self, start):
        kind, name, pin = start
        if kind == "const":
            return digest(f"const {name}")
        return digest(repr(start))

    def table(self, function, columns, constants, width):
        """Truth table of a function over the given input columns."""
        full = (1 << width) - 1
        value = dict(constants)
        value.update(columns)
        for pin in function.inputs:
            if pin not in value:
                raise Unreadable(f"{function.where}: input {pin} has no LEF pin")
        return function.evaluate({pin: bits & full for pin, bits in value.items()}, full) & full

    def gate_signature(self, master, pin, children):
        """Signature of a gate output from its children's signatures.

        The inputs that carry one signal share a column, constants are folded,
        inputs outside the support are dropped, and the rest are ordered by
        signature, so that drive, threshold, pin order, buffers and inverter
        pairs do not change the result.
        """
        function = self.functions[master].get(pin)
        if function is None:
            raise Unreadable(f"no Liberty function of {master}/{pin}")
        constants = {input_pin: (-1 if self.constants[child] else 0)
                     for input_pin, child in children.items() if child in self.constants}
        support = sorted({child for input_pin, child in children.items() if input_pin not in constants})
        while True:
            width = 1 << len(support)
            columns = {}
            for input_pin, child in children.items():
                if input_pin not in constants:
                    columns[input_pin] = column(support.index(child), len(support)) if child in support else 0
            table = self.table(function, columns, constants, width)
            unused = [child for index, child in enumerate(support)
                      if not depends(table, index, len(support))]
            if not unused:
                break
            support = [child for child in support if child not in unused]
            for input_pin, child in children.items():
                if child in unused:
                    constants[input_pin] = 0
        if not support:
            return digest(f"const {table & 1}")
        if len(support) == 1 and table == 0b10:
            return support[0]
        if len(support) == 1 and table == 0b01:
            child = support[0]
            if child in self.inverse:
                return self.inverse[child]
            result = digest(repr(("not", child)))
            self.inverse[result] = child
            return result
        return digest(repr((len(support), table, support)))


@functools.lru_cache(maxsize=None)
def column(index, count):
    """Input column of a truth table: rows whose number has the given bit set."""
    width = 1 << count
    pattern = 0
    for row in range(width):
        if row >> index & 1:
            pattern |= 1 << row
    return pattern


def depends(table, index, count):
    low = ~column(index, count) & ((1 << (1 << count)) - 1)
    return (table & low) != ((table >> (1 << index)) & low)


class Netlist:
    """One flat module: its ports, instances and the driver of each net bit."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.masters = library.masters
        self.sequential = library.sequential
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.ended = False
        self.parse(Path(path).read_text())
        self.connect()

    def fail(self, message):
        raise Unreadable(f"{self.path}: {message}")

    def tokens(self, text):
        result = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            result.append((kind, value))
        return result

    def parse(self, text):
        self.words = self.tokens(text)
        self.position = 0
        modules = 0
        while self.position < len(self.words):
            kind, value = self.take()
            if value == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module; a flat netlist is expected")
                self.module = self.take_name()
                self.skip_to(";")
            elif value == "endmodule":
                self.ended = True
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance(value)
            else:
                self.fail(f"unexpected '{value}' at token {self.position}")
        if not modules or not self.ended:
            self.fail("no complete module")

    def take(self):
        if self.position >= len(self.words):
            self.fail("ends in the middle of a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            self.fail(f"expected '{symbol}', found '{value}' at token {self.position}")

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def take_range(self):
        self.expect("[")
        first = int(self.take()[1])
        self.expect(":")
        second = int(self.take()[1])
        self.expect("]")
        return first, second

    def declaration(self, kind):
        bounds = self.take_range() if self.peek() == "[" else None
        while True:
            name = self.take_name()
            self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"bad declaration of {name}")

    def bits_of(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        first, second = bounds
        step = -1 if first >= second else 1
        return [f"{name}[{index}]" for index in range(first, second + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail("bad concatenation")
        if kind == "constant":
            width, digits = re.match(r"(\d*)'[sS]?([bBhHdDoO].*)", value).groups()
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = digits[1:].replace("_", "")
            if re.search(r"[xXzZ?]", number):
                self.fail(f"constant {value} holds an unknown bit")
            width = int(width) if width else 32
            number = int(number, base)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if kind == "number":
            return [f"1'b{(int(value) >> index) & 1}" for index in range(31, -1, -1)]
        if kind != "name":
            self.fail(f"bad connection '{value}'")
        if self.peek() != "[":
            return self.bits_of(value)
        self.expect("[")
        first = int(self.take()[1])
        if self.peek() == ":":
            self.expect(":")
            second = int(self.take()[1])
            self.expect("]")
            step = -1 if first >= second else 1
            return [f"{value}[{index}]" for index in range(first, second + step, step)]
        self.expect("]")
        return [f"{value}[{first}]"]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, master):
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master}")
        name = self.take_name()
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        if master not in self.masters:
            self.fail(f"instance {name} of {master}, which no LEF holds")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take_name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = {"master": master, "pins": self.split_pins(name, master, pins)}

    def split_pins(self, name, master, pins):
        """Each connected pin bit of an instance and its net."""
        lef_pins = self.masters[master]["pins"]
        result = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            if pin in lef_pins:
                if len(bits) != 1:
                    self.fail(f"{name}/{pin} takes one bit, {len(bits)} given")
                result[pin] = bits[0]
                continue
            members = []
            for member in lef_pins:
                match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", member)
                if match:
                    members.append((int(match.group(1)), member))
            if not members:
                self.fail(f"{name} connects pin {pin}, which {master} lacks")
            if len(members) != len(bits):
                self.fail(f"{name}/{pin} has {len(members)} bits, {len(bits)} given")
            for (index, member), bit in zip(sorted(members, reverse=True), bits):
                result[member] = bit
        return result

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                self.fail(f"assignments loop through {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def kind(self, master):
        lef = self.masters[master]
        if lef["class"][:1] == ["BLOCK"]:
            return "block"
        if master in self.sequential:
            return "register"
        if "TIEHIGH" in lef["class"]:
            return "const1"
        if "TIELOW" in lef["class"]:
            return "const0"
        if master not in self.library.functions:
            self.fail(f"no Liberty function of {master}")
        return "gate"

    def connect(self):
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "input":
                    self.drivers[self.resolve(bit)] = ("port", bit, None)
                elif direction != "output":
                    self.fail(f"inout port {name}")
        for name, instance in self.instances.items():
            instance["kind"] = self.kind(instance["master"])
            lef_pins = self.masters[instance["master"]]["pins"]
            for pin, bit in list(instance["pins"].items()):
                bit = self.resolve(bit)
                instance["pins"][pin] = bit
                if lef_pins[pin]["use"] in ("POWER", "GROUND"):
                    continue
                direction = lef_pins[pin]["direction"]
                if direction == "OUTPUT":
                    if bit in self.drivers:
                        self.fail(f"net {bit} has two drivers, the second {name}/{pin}")
                    if bit.startswith("1'b"):
                        self.fail(f"{name}/{pin} drives a constant")
                    self.drivers[bit] = ("pin", name, pin)
                elif direction != "INPUT":
                    self.fail(f"{name}/{pin} has direction {direction}")

    def endpoints(self):
        """Register, clock gate and block inputs, and output ports."""
        result = {}
        for name, instance in self.instances.items():
            if instance["kind"] not in ("register", "block"):
                continue
            lef_pins = self.masters[instance["master"]]["pins"]
            for pin, bit in instance["pins"].items():
                if lef_pins[pin]["direction"] == "INPUT" and lef_pins[pin]["use"] not in ("POWER", "GROUND"):
                    result[f"{name}/{pin}"] = bit
        for name, direction in self.ports.items():
            if direction == "output":
                for bit in self.bits_of(name):
                    result[bit] = self.resolve(bit)
        return result

    def start(self, bit):
        """Start point of a net, or None where a gate drives it."""
        if bit.startswith("1'b"):
            return ("const", bit[3], None)
        driver = self.drivers.get(bit)
        if driver is None:
            return ("undriven", None, None)
        if driver[0] == "port":
            return ("port", driver[1], None)
        kind = self.instances[driver[1]]["kind"]
        if kind in ("register", "block"):
            return ("inst", driver[1], driver[2])
        if kind in ("const0", "const1"):
            return ("const", kind[-1], None)
        return None

    def signatures(self):
        """Canonical hash of each net's fan-in back to named start points."""
        memo = {}
        for root in set(self.endpoints().values()):
            stack = [(root, False)]
            active = set()
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                start = self.start(bit)
                if start is not None:
                    memo[bit] = self.library.start_signature(start)
                    continue
                kind, name, pin = self.drivers[bit]
                instance = self.instances[name]
                inputs = self.library.inputs(instance["master"])
                if expanded:
                    active.discard(bit)
                    children = {input_pin: memo[instance["pins"][input_pin]] for input_pin in inputs}
                    memo[bit] = self.library.gate_signature(instance["master"], pin, children)
                    continue
                if bit in active:
                    self.fail(f"combinational loop through net {bit}")
                active.add(bit)
                stack.append((bit, True))
                for input_pin in inputs:
                    if input_pin not in instance["pins"]:
                        self.fail(f"input {name}/{input_pin} is not connected")
                    child = instance["pins"][input_pin]
                    if child not in memo:
                        if child in active:
                            self.fail(f"combinational loop through net {child}")
                        stack.append((child, False))
        return memo

    def simulate(self, roots, patterns):
        """Values of the given nets under random start point values, one bit a pattern."""
        full = (1 << patterns) - 1
        memo = {}
        for root in set(roots):
            stack = [(root, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                start = self.start(bit)
                if start is not None:
                    memo[bit] = self.library.start_values(start, patterns)
                    continue
                kind, name, pin = self.drivers[bit]
                instance = self.instances[name]
                inputs = self.library.inputs(instance["master"])
                if expanded:
                    function = self.library.functions[instance["master"]].get(pin)
                    if function is None:
                        self.fail(f"no Liberty function of {instance['master']}/{pin}")
                    value = {input_pin: memo[instance["pins"][input_pin]] for input_pin in inputs}
                    memo[bit] = function.evaluate(value, full) & full
                    continue
                stack.append((bit, True))
                stack.extend((instance["pins"][input_pin], False) for input_pin in inputs
                             if instance["pins"][input_pin] not in memo)
        return memo

    def cone(self, bits):
        """Gates in the fan-in of the given nets, and the start point of every net entering them."""
        cells = {}
        starts = {}
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            start = self.start(bit)
            if start is not None:
                starts[bit] = start
                continue
            name = self.drivers[bit][1]
            if name in cells:
                continue
            instance = self.instances[name]
            cells[name] = instance
            for pin, net in instance["pins"].items():
                if self.masters[instance["master"]]["pins"][pin]["direction"] == "INPUT":
                    stack.append(net)
        return cells, starts


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()


def compare(old, new, patterns):
    """Endpoints whose canonical fan-in differs, and those of them whose function differs."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        names = [f"{point} (old only)" for point in only_old[:5]] + [f"{point} (new only)" for point in only_new[:5]]
        raise Unreadable(f"{len(only_old)} endpoints only in the old netlist and {len(only_new)} only in the new: "
                         + ", ".join(names))
    old_signatures = old.signatures()
    new_signatures = new.signatures()
    restructured = sorted(point for point in new_points
                          if old_signatures[old_points[point]] != new_signatures[new_points[point]])

    # Synthesis of the patched RTL restructures logic far from the change,
    # so an endpoint counts as changed only where its function differs.
    # Both netlists are simulated with the same random start values.
    old_values = old.simulate([old_points[point] for point in restructured], patterns)
    new_values = new.simulate([new_points[point] for point in restructured], patterns)
    changed = [point for point in restructured
               if old_values[old_points[point]] != new_values[new_points[point]]]
    return new_points, old_points, restructured, changed


def write_cone(path, netlist, points, changed):
    """Write the cone of the changed endpoints with its buffers left out.

    Buffers only repeat a signal, and the layout has its own, so every pin
    that a buffer drives is joined to the buffer's input instead. Each start
    point lists the endpoints that it reaches, by their order in the file.
    """
    library = netlist.library
    cells, starts = netlist.cone([points[point] for point in changed])
    buffers = {name for name, cell in cells.items() if library.is_buffer(cell["master"])}

    def source(bit):
        while bit in netlist.drivers and netlist.drivers[bit][0] == "pin" and netlist.drivers[bit][1] in buffers:
            buffer = cells[netlist.drivers[bit][1]]
            bit = buffer["pins"][library.inputs(buffer["master"])[0]]
        return bit

    reach = {}
    for index, point in enumerate(changed):
        for bit in netlist.cone([points[point]])[1]:
            reach.setdefault(bit, []).append(str(index))

    lines = [f"# fan-in cone of {len(changed)} endpoints in {netlist.path}"]
    for point in changed:
        if "/" in point:
            instance, pin = point.rsplit("/", 1)
            lines.append(f"endpoint inst {instance} {pin} {source(points[point])}")
        else:
            lines.append(f"endpoint port {point} - {source(points[point])}")
    for name in sorted(cells):
        if name in buffers:
            pins = " ".join(f"{pin} {bit}" for pin, bit in sorted(cells[name]["pins"].items()))
            lines.append(f"buffer {name} {cells[name]['master']} {pins}")
            continue
        lines.append(f"cell {name} {cells[name]['master']}")
        for pin, bit in sorted(cells[name]["pins"].items()):
            lines.append(f"pin {name} {pin} {source(bit)}")
    for bit in sorted(starts):
        kind, name, pin = starts[bit]
        if kind == "undriven":
            raise Unreadable(f"{netlist.path}: net {bit} enters the cone without a driver")
        lines.append(f"start {bit} {kind} {name} {pin if pin else '-'} {' '.join(reach[bit])}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(cells), len(buffers)


def run(old_path, new_path, library, patterns, out=None):
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    new_points, old_points, restructured, changed = compare(old, new, patterns)
    result = {"compared": len(new_points), "restructured": restructured, "changed": changed,
              "new_cells": 0, "old_cells": 0, "new_buffers": 0, "old_buffers": 0}
    if out:
        out.mkdir(parents=True, exist_ok=True)
        (out / "changed_endpoints.txt").write_text("".join(f"{point}\n" for point in changed))
        (out / "restructured_endpoints.txt").write_text(
            "".join(f"{point}\n" for point in restructured if point not in changed))
        result["new_cells"], result["new_buffers"] = write_cone(out / "cone_new.txt", new, new_points, changed)
        result["old_cells"], result["old_buffers"] = write_cone(out / "cone_old.txt", old, old_points, changed)
    return result


def against_reference(new_path, reference_path, points, library, patterns):
    """Endpoints whose function in the new netlist differs from the reference's."""
    new = Netlist(new_path, library)
    reference = Netlist(reference_path, library)
    new_points = new.endpoints()
    reference_points = reference.endpoints()
    missing = [point for point in points if point not in reference_points]
    if missing:
        raise Unreadable(f"{reference_path} lacks the endpoints {', '.join(missing[:5])}")
    new_values = new.simulate([new_points[point] for point in points], patterns)
    reference_values = reference.simulate([reference_points[point] for point in points], patterns)
    return [point for point in points
            if new_values[new_points[point]] != reference_values[reference_points[point]]]


def self_test(path, library, patterns):
    """Zero changes against itself or a resized copy, a changed gate caught, bad inputs refused."""
    failures = 0
    text = Path(path).read_text()
    work = Path(tempfile.mkdtemp(prefix="netlist_compare_"))

    def judge(label, result, wanted):
        nonlocal failures
        counts = f"{len(result['restructured'])} restructured, {len(result['changed'])} changed"
        ok = wanted(result)
        failures += not ok
        print(f"compare: self-test {label}: {counts}, {'PASS' if ok else 'FAIL'}")

    try:
        judge("netlist against itself", run(path, path, library, patterns),
              lambda result: not result["restructured"] and not result["changed"])

        # Swap the threshold of the first two-input AND gate, which keeps its function
        match = re.search(r"^(\s*)AND2x2_ASAP7_75t_R(\s+\S+\s*\()", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no AND2x2_ASAP7_75t_R to damage")
        resized = work / "threshold_swapped.v"
        resized.write_text(text[:match.start()] + match.group(1) + "AND2x2_ASAP7_75t_L" + match.group(2)
                           + text[match.end():])
        judge("one gate's threshold swapped", run(path, resized, library, patterns),
              lambda result: not result["restructured"] and not result["changed"])

        # Make that gate an OR gate
        damaged = work / "function_swapped.v"
        damaged.write_text(text[:match.start()] + match.group(1) + "OR2x2_ASAP7_75t_R" + match.group(2)
                           + text[match.end():])
        judge("one AND gate made an OR gate", run(path, damaged, library, patterns),
              lambda result: result["changed"])

        # Refuse a cut netlist, an unknown cell and a lost register
        cut = work / "cut.v"
        cut.write_text(text[:len(text) // 2])
        unknown = work / "unknown_master.v"
        unknown.write_text(text.replace("AND2x2_ASAP7_75t_R", "AND2x9_ASAP7_75t_R", 1))
        register = re.search(r"^\s*DFFHQNx1_ASAP7_75t_R\s+(\S+)\s*\(", text, re.M)
        lost = work / "register_renamed.v"
        lost.write_text(text[:register.start(1)] + "renamed_register" + text[register.end(1):])
        for label, bad in (("netlist cut in half", cut), ("unknown cell", unknown), ("register renamed", lost)):
            try:
                run(path, bad, library, patterns)
                print(f"compare: self-test bad input '{label}': MISSED")
                failures += 1
            except Unreadable as error:
                print(f"compare: self-test bad input '{label}': refused ({str(error).splitlines()[0][:120]})")
    finally:
        shutil.rmtree(work)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--expect", help="file of the endpoints that must change, and no others")
    parser.add_argument("--reference", help="netlist whose function the changed endpoints must take")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.patterns <= 0 or args.patterns % 8:
        parser.error("--patterns must be a positive multiple of 8")

    try:
        library = Library(args.lef, args.lib)
        print(f"compare: {len(library.masters)} LEF masters, {len(library.functions)} Liberty gates, "
              f"{len(library.sequential)} sequential Liberty cells")
        if args.self_test and self_test(args.new, library, args.patterns):
            print("compare: self-test FAIL")
            return 1
        out = Path(args.out)
        result = run(args.old, args.new, library, args.patterns, out)
        if args.reference:
            mismatched = against_reference(args.new, args.reference, result["changed"], library, args.patterns)
    except (Unreadable, OSError) as error:
        print(f"compare: FAIL {error}")
        return 1

    summary = [f"endpoints compared {result['compared']}",
               f"endpoints restructured {len(result['restructured'])}",
               f"endpoints changed {len(result['changed'])}",
               f"restructured endpoints whose function agrees in {args.patterns} random patterns "
               f"{len(result['restructured']) - len(result['changed'])}",
               f"cone cells new {result['new_cells']} ({result['new_buffers']} buffers left to the layout)",
               f"cone cells old {result['old_cells']} ({result['old_buffers']} buffers)"]
    summary += [f"changed {point}" for point in result["changed"]]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"compare: {line}")
    if not result["changed"]:
        print("compare: FAIL no endpoint changed")
        return 1
    if args.expect:
        expected = set(Path(args.expect).read_text().split())
        missing = sorted(expected - set(result["changed"]))
        extra = sorted(set(result["changed"]) - expected)
        for point in missing:
            print(f"compare: FAIL {point} did not change")
        for point in extra:
            print(f"compare: FAIL {point} changed, which {Path(args.expect).name} does not list")
        if missing or extra:
            return 1
        print(f"compare: the changed endpoints are exactly those of {Path(args.expect).name}")
    if args.reference:
        for point in mismatched:
            print(f"compare: FAIL {point} does not take the function it has in {Path(args.reference).name}")
        if mismatched:
            return 1
        print(f"compare: every changed endpoint takes its function in {Path(args.reference).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
