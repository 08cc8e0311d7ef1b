#!/usr/bin/env python3
# Registers that sample an asynchronously changed reset status

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import deque

PREFIX = "reset-status:"

# Logic cells, by how their output bits depend on their input bits
BITWISE = {"$and", "$or", "$xor", "$xnor", "$bweqx", "$not", "$pos", "$buf"}
CARRY_CHAIN = {"$add", "$sub", "$neg"}
WHOLE_WORD = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
              "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl",
              "$sshr", "$shift", "$shiftx", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop",
              "$macc", "$macc_v2", "$alu", "$lcu", "$fa", "$tribuf"}
SINGLE_BIT_LOGIC = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|"
                              r"AOI3|OAI3|AOI4|OAI4|TBUF)_$")
IGNORED = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$specify2",
           "$specify3", "$specrule"}

# Storage cells: clock or gate pin, data pins (data, enable and synchronous
# reset), asynchronous pins, output
STORAGE = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "EN", "SRST"), ()),
    "$sdffce": ("CLK", ("D", "EN", "SRST"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D",), ("ALOAD", "AD")),
    "$aldffe": ("CLK", ("D", "EN"), ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
    "$dlatch": ("EN", ("D",), ()),
    "$adlatch": ("EN", ("D",), ("ARST",)),
    "$dlatchsr": ("EN", ("D",), ("SET", "CLR")),
}
SINGLE_BIT_STORAGE = [
    (re.compile(r"^\$_DLATCH"), ("E", ("D",), ("R", "S"))),
    (re.compile(r"^\$_SDFF"), ("C", ("D", "E", "R"), ())),
    (re.compile(r"^\$_ALDFF"), ("C", ("D", "E"), ("L", "AD"))),
    (re.compile(r"^\$_(DFF|DFFE|DFFSR|DFFSRE)_"), ("C", ("D", "E"), ("R", "S"))),
]
UNCLOCKED = re.compile(r"^\$(sr|ff|anyinit|_SR_.*|_FF_)$")


class Unreadable(Exception):
    pass


def parameter(cell, name):
    value = cell["parameters"].get(name, 0)
    if isinstance(value, str):
        if not re.fullmatch(r"[01]+", value):
            raise Unreadable("parameter %s of a %s is %s" % (name, cell["type"], value))
        value = int(value, 2)
    return value


# One flag for each port, port 0 in the lowest bit
def port_flags(cell, name, count):
    value = parameter(cell, name)
    return [bool(value >> port & 1) for port in range(count)]


def storage_roles(kind):
    if kind in STORAGE:
        return STORAGE[kind]
    if UNCLOCKED.match(kind):
        return None
    for pattern, roles in SINGLE_BIT_STORAGE:
        if pattern.match(kind):
            return roles
    return None


def pick(bits, index, width):
    return bits[index] if len(bits) == width else bits[0]


# One flop or latch bit, one bit of a clocked memory read port, or a whole
# memory array seen from its write ports
class Register:
    def __init__(self, name, clocks, data, controls, outputs, weight=1):
        self.name = name
        self.clocks = [bit for bit in clocks if isinstance(bit, int)]
        self.data = [bit for bit in data if isinstance(bit, int)]
        self.controls = [bit for bit in controls if isinstance(bit, int)]
        self.outputs = outputs
        self.weight = weight
        self.domain = None
        self.control_roots = frozenset()


class Design:
    def __init__(self, module):
        self.module = module
        self.port_bits = {}
        self.forward = {}
        self.backward = {}
        self.registers = []
        self.register_of_output = {}
        self.loads = {}
        self.cell_count = 0
        self.name_bits()
        self.read_ports()
        for name, cell in module["cells"].items():
            self.read_cell(name, cell)

    # Name each bit after its public net nearest the top
    def name_bits(self):
        ranks = {}
        for name, net in self.module["netnames"].items():
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                position = net.get("offset", 0) + (width - 1 - index if net.get("upto", 0) else index)
                label = name if width == 1 else "%s[%d]" % (name, position)
                rank = (net.get("hide_name", 0), name.count("."), len(label), label)
                if bit not in ranks or rank < ranks[bit]:
                    ranks[bit] = rank
        self.names = {bit: rank[3] for bit, rank in ranks.items()}

    def read_ports(self):
        for name, port in self.module["ports"].items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_bits[bit] = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)

    def connect(self, inputs, outputs):
        inputs = [bit for bit in inputs if isinstance(bit, int)]
        outputs = [bit for bit in outputs if isinstance(bit, int)]
        for source in inputs:
            self.forward.setdefault(source, set()).update(outputs)
        for target in outputs:
            self.backward.setdefault(target, set()).update(inputs)

    def add_register(self, register):
        self.registers.append(register)
        for bit in register.outputs:
            if isinstance(bit, int):
                self.register_of_output[bit] = register
        for bit in register.data:
            self.loads.setdefault(bit, []).append(register)

    def read_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in IGNORED:
            return
        self.cell_count += 1
        roles = storage_roles(kind)

        if kind == "$mem_v2":
            self.read_memory(name, cell)
        elif roles:
            self.read_storage(name, cell, roles)
        elif not kind.startswith("$"):
            raise Unreadable("cell %s is an instance of %s, which has no model" % (name, kind))
        elif UNCLOCKED.match(kind) or kind.startswith("$_D") or kind.startswith("$_S"):
            raise Unreadable("cell %s of type %s has no clock the check can follow" % (name, kind))
        elif kind in BITWISE:
            self.read_bitwise(cell)
        elif kind in ("$mux", "$bwmux"):
            for index, output in enumerate(pins["Y"]):
                select = [pins["S"][index]] if kind == "$bwmux" else pins["S"]
                self.connect([pins["A"][index], pins["B"][index]] + select, [output])
        elif kind == "$pmux":
            width = len(pins["Y"])
            for index, output in enumerate(pins["Y"]):
                self.connect([pins["A"][index]] + pins["B"][index::width] + pins["S"], [output])
        elif kind == "$bmux":
            width = len(pins["Y"])
            for index, output in enumerate(pins["Y"]):
                self.connect(pins["A"][index::width] + pins["S"], [output])
        elif kind == "$demux":
            width = len(pins["A"])
            for index, bit in enumerate(pins["A"]):
                self.connect([bit] + pins["S"], pins["Y"][index::width])
        elif kind in CARRY_CHAIN:
            for index, output in enumerate(pins["Y"]):
                self.connect(pins["A"][:index + 1] + pins.get("B", [])[:index + 1], [output])
        elif kind in WHOLE_WORD or SINGLE_BIT_LOGIC.match(kind):
            inputs = []
            outputs = []
            for pin, direction in cell["port_directions"].items():
                (outputs if direction == "output" else inputs).extend(pins[pin])
            self.connect(inputs, outputs)
        else:
            raise Unreadable("cell %s of type %s is not known to the check" % (name, kind))

    # Extend a narrow operand by its sign bit, or by nothing
    def read_bitwise(self, cell):
        pins = cell["connections"]
        for index, output in enumerate(pins["Y"]):
            inputs = []
            for pin in ("A", "B"):
                bits = pins.get(pin, [])
                if index < len(bits):
                    inputs.append(bits[index])
                elif bits and parameter(cell, pin + "_SIGNED"):
                    inputs.append(bits[-1])
            self.connect(inputs, [output])

    def read_storage(self, name, cell, roles):
        clock_pin, data_pins, control_pins = roles
        pins = cell["connections"]
        outputs = pins["Q"]
        width = len(outputs)

        # Name the register after its variable in the RTL, or after its cell
        # instance in a netlist
        variable = None
        if name.startswith("$driver$"):
            variable = name[len("$driver$"):]
        elif name.startswith("$flatten\\"):
            variable = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name[len("$flatten\\"):].split(".$", 1)[0])
        for index, output in enumerate(outputs):
            if variable:
                label = variable if width == 1 else "%s[%d]" % (variable, index)
            else:
                label = self.names.get(output, name)
            data = [pick(pins[pin], index, width) for pin in data_pins if pins.get(pin)]
            controls = [pick(pins[pin], index, width) for pin in control_pins if pins.get(pin)]
            self.add_register(Register(label, pins[clock_pin], data, controls, [output]))

    # A memory array takes data at its write ports. A clocked read port is a
    # register of its own, and an asynchronous one is logic from its address.
    def read_memory(self, name, cell):
        pins = cell["connections"]
        width = parameter(cell, "WIDTH")
        abits = parameter(cell, "ABITS")
        read_ports = parameter(cell, "RD_PORTS")
        write_ports = parameter(cell, "WR_PORTS")
        name = name.lstrip("\\")
        if write_ports == 0 or not all(port_flags(cell, "WR_CLK_ENABLE", write_ports)):
            raise Unreadable("memory %s has no clocked write port" % name)
        written = pins["WR_EN"] + pins["WR_ADDR"] + pins["WR_DATA"]
        self.add_register(Register("memory " + name, pins["WR_CLK"], written, [], [],
                                   weight=parameter(cell, "SIZE") * width))

        # A transparent read port also takes the write data
        read_clocked = port_flags(cell, "RD_CLK_ENABLE", read_ports)
        bypass = written if parameter(cell, "RD_TRANSPARENCY_MASK") else []
        for port in range(read_ports):
            address = pins["RD_ADDR"][port * abits:(port + 1) * abits]
            data = pins["RD_DATA"][port * width:(port + 1) * width]
            if not read_clocked[port]:
                self.connect(address, data)
                continue
            for index, output in enumerate(data):
                self.add_register(Register("%s read %d[%d]" % (name, port, index), [pins["RD_CLK"][port]],
                                           address + [pins["RD_EN"][port], pins["RD_SRST"][port]] + bypass,
                                           [pins["RD_ARST"][port]], [output]))

    # Input ports and registers that reach a set of bits through logic
    def roots(self, bits):
        ports = set()
        registers = set()
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_bits:
                ports.add(self.port_bits[bit])
            elif bit in self.register_of_output:
                registers.add(self.register_of_output[bit])
            else:
                queue.extend(self.backward.get(bit, ()))
        return ports, registers

    # Registers whose data, enable or synchronous reset a net reaches. The
    # outputs of other registers end the search.
    def takers(self, starts):
        found = {}
        seen = set()
        queue = deque(starts)
        while queue:
            bit = queue.popleft()
            if bit in seen or (bit in self.register_of_output and bit not in starts):
                continue
            seen.add(bit)
            for register in self.loads.get(bit, ()):
                found[id(register)] = register
            queue.extend(self.forward.get(bit, ()))
        return list(found.values())

    # Take into a register's output the logic that depends on nothing but
    # its state and its asynchronous controls. A cell model that forces its
    # output while a clear is low has such logic, which in the cell is part
    # of the flop.
    def extend_outputs(self, register):
        ports = {root for root in register.control_roots if isinstance(root, str)}
        registers = {root for root in register.control_roots if isinstance(root, Register)} | {register}
        queue = deque(register.outputs)
        while queue:
            bit = queue.popleft()
            for target in sorted(self.forward.get(bit, ())):
                if target in self.register_of_output:
                    continue
                reached_ports, reached_registers = self.roots([target])
                if reached_ports <= ports and reached_registers <= registers:
                    register.outputs.append(target)
                    self.register_of_output[target] = register
                    queue.append(target)


def elaborate(args, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "design.json")
    log = os.path.join(work, "yosys.log")
    sources = [os.path.abspath(path) for path in args.source]
    for path in sources + args.liberty + args.model:
        if not os.path.isfile(path):
            raise Unreadable("no file %s" % path)

    # Read the RTL, or a gate netlist on its cell libraries and macro models
    commands = []
    if args.netlist:
        for library in args.liberty:
            commands.append("read_liberty -overwrite -ignore_miss_func %s" % library)
        if args.model:
            commands.append("read_slang --ignore-assertions %s" % " ".join(args.model))
        commands.append("read_verilog %s" % " ".join(sources))
    else:
        # Accept a use before declaration, which rtr_input.sv has, and leave
        # out the assertions, whose implications Yosys does not take
        commands.append("read_slang --allow-use-before-declare --ignore-assertions --top %s %s" %
                        (args.top, " ".join(sources)))
    commands += ["hierarchy -check -top %s" % args.top, "proc", "flatten", "memory -nomap", "opt_clean",
                 "check -assert", "write_json %s" % netlist]
    script = os.path.join(work, "design.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")

    start = time.time()
    try:
        result = subprocess.run([args.yosys, "-q", "-l", log, "-s", script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable("Yosys ran past %d s, log in %s" % (args.timeout, log))
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if re.search(r"error", line, re.I)]
        for line in (lines or result.stdout.splitlines())[-12:]:
            print("  " + line)
        raise Unreadable("Yosys ended with %d, log in %s" % (result.returncode, log))
    print("%s %s elaborated in %.1f s (%s)" % (PREFIX, args.top, time.time() - start, netlist))
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        raise Unreadable("no module %s in %s" % (args.top, netlist))
    return modules[args.top]


# Give every register the functional clock that its clock pin comes from
def classify(design, clocks, resets):
    cache = {}
    others = set()
    unknown = []
    for register in design.registers:
        found = set()
        for bit in register.clocks:
            if bit not in cache:
                cache[bit] = design.roots([bit])[0]
            found.update(cache[bit])
        if found & set(resets):
            raise Unreadable("the clock of %s comes from the reset %s" % (register.name,
                                                                         sorted(found & set(resets))[0]))
        domains = found & set(clocks)
        others.update(found - set(clocks))
        if len(domains) == 1:
            register.domain = domains.pop()
        else:
            unknown.append((register, found))
    for register, found in unknown[:10]:
        print("%s FAIL, the clock of %s reaches %s" % (PREFIX, register.name, ", ".join(sorted(found)) or "no input"))
    if unknown:
        raise Unreadable("%d registers have no single functional clock" % len(unknown))
    if others:
        print("%s clock cones also reach %s" % (PREFIX, ", ".join(sorted(others))))

    # Find what drives each asynchronous clear or set, once more after the
    # register outputs have grown
    cleared = [register for register in design.registers if register.controls]
    for register in cleared:
        ports, registers = design.roots(register.controls)
        register.control_roots = frozenset(ports) | frozenset(registers)
    for register in cleared:
        design.extend_outputs(register)
    for register in cleared:
        ports, registers = design.roots(register.controls)
        register.control_roots = frozenset(ports) | frozenset(registers)


def summary(registers, shown):
    groups = {}
    for register in registers:
        base = re.sub(r"\[\d+\]$", "", register.name)
        groups[base] = groups.get(base, 0) + register.weight
    parts = ["%s (%d)" % (name, count) if count > 1 else name for name, count in sorted(groups.items())]
    if len(parts) > shown:
        parts = parts[:shown] + ["%d more" % (len(parts) - shown)]
    return ", ".join(parts)


def check(args, design):
    clocks = dict(args.domain)
    resets = {reset: clock for clock, reset in args.domain}
    for name in list(clocks) + list(resets) + args.scan_clock:
        if design.module["ports"].get(name, {}).get("direction") != "input":
            raise Unreadable("%s is not an input of %s" % (name, args.top))
    classify(design, clocks, resets)
    sizes = {}
    for register in design.registers:
        sizes[register.domain] = sizes.get(register.domain, 0) + register.weight
    print("%s %d cells, %d storage bits: %s" % (PREFIX, design.cell_count, sum(sizes.values()),
                                                ", ".join("%s %d" % item for item in sorted(sizes.items()))))

    # Outputs of registers that another domain's raw reset clears. A register
    # cleared from the same nets changes at the same instant and is exempt.
    sources = []
    cleared = [register for register in design.registers if register.control_roots]
    for register in cleared:
        foreign = sorted(root for root in register.control_roots
                         if root in resets and resets[root] != register.domain)
        if not foreign:
            continue
        exempt = register.control_roots
        sources.append((register.name, "%s, cleared by %s" % (register.domain, ", ".join(foreign)),
                        register.outputs, lambda taker, exempt=exempt: taker.control_roots != exempt))

    # Raw resets, seen from other domains. A register that the reset clears
    # is exempt.
    for bit, name in sorted(design.port_bits.items()):
        if name in resets:
            sources.append((name, "raw reset of %s" % resets[name], [bit],
                            lambda taker, name=name: (taker.domain != resets[name]
                                                      and name not in taker.control_roots)))
    print("%s %d registers with an asynchronous clear or set, %d nets that change asynchronously" %
          (PREFIX, len(cleared), len(sources)))

    # Count the registers that take each net
    broken = []
    for name, kind, bits, counts in sources:
        takers = [taker for taker in design.takers(bits) if counts(taker)]
        total = sum(taker.weight for taker in takers)
        if args.verbose:
            print("%s %s (%s) taken by %d" % (PREFIX, name, kind, total))
        if total > 1:
            broken.append((name, kind, total, takers))
    for name, kind, total, takers in broken:
        print("%s FAIL %s (%s) taken by %d registers: %s" % (PREFIX, name, kind, total, summary(takers, args.shown)))
    return broken


def main():
    parser = argparse.ArgumentParser(description="Registers that sample an asynchronously changed reset status")
    parser.add_argument("source", nargs="+", help="RTL with the package first and the cell models, or a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET",
                        help="a functional clock input and the raw reset of its domain")
    parser.add_argument("--scan-clock", action="append", default=[], help="a clock that the domains ignore")
    parser.add_argument("--netlist", action="store_true", help="the sources are a gate netlist")
    parser.add_argument("--liberty", action="append", default=[], help="cell library of the netlist")
    parser.add_argument("--model", action="append", default=[],
                        help="model of a cell or memory that the Liberty views lack")
    parser.add_argument("--work", default="build/reset_status")
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--shown", type=int, default=6, help="register groups listed for each net")
    parser.add_argument("--expect", action="append", default=[], metavar="NET",
                        help="the run must fail on exactly these nets")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    for index, text in enumerate(args.domain):
        if not re.fullmatch(r"[\w\[\]]+=[\w\[\]]+", text):
            parser.error("--domain takes CLOCK=RESET, not %s" % text)
        args.domain[index] = tuple(text.split("="))

    print("%s %s: %s from %d files, domains %s" %
          (PREFIX, args.label, args.top, len(args.source), ", ".join("%s %s" % pair for pair in args.domain)))
    start = time.time()
    try:
        design = Design(elaborate(args, os.path.join(args.work, args.label)))
        broken = check(args, design)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print("%s FAIL, %s" % (PREFIX, error))
        print("RESET STATUS %s %s FAIL" % (args.label, args.top))
        return 2
    found = sorted(name for name, _, _, _ in broken)
    print("%s %s: %d nets taken by more than one register, %.1f s" % (PREFIX, args.label, len(found),
                                                                      time.time() - start))

    # A self-test must fail on exactly the nets it names
    if args.expect:
        good = found == sorted(args.expect)
        if good:
            print("%s %s failed as it must" % (PREFIX, args.label))
        else:
            print("%s FAIL, %s must fail on %s" % (PREFIX, args.label, ", ".join(sorted(args.expect))))
        print("RESET STATUS %s %s %s" % (args.label, args.top, "PASS" if good else "FAIL"))
        return 0 if good else 1

    print("RESET STATUS %s %s %s" % (args.label, args.top, "FAIL" if found else "PASS"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
