#!/usr/bin/env python3
# Proof of the shift-mode hold exceptions on a netlist

import argparse
import copy
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Proof(Exception):
    pass


# One flat graph of leaf pins. Every port of a submodule is a net of its own,
# joined to the parent's net by a one-way edge, so that a cone can start at
# a partition's pin without taking in the parent's other loads.
class Flat:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.pins = []
        self.loads = {}
        self.driver = {}
        self.edges = {}
        self.alias = {}
        self.constants = 0
        self.elaborate(top, "", {})
        for index, (instance, master, pin, net, kind) in enumerate(self.pins):
            net = self.name(net)
            self.pins[index] = (instance, master, pin, net, kind)
            if kind == "output":
                self.driver[net] = index
            else:
                self.loads.setdefault(net, []).append(index)
        self.edges = {self.name(net): [self.name(target) for target in targets]
                      for net, targets in self.edges.items()}
        self.back = {}
        for net, targets in self.edges.items():
            for target in targets:
                self.back[target] = net
        self.by_instance = {}
        for index, (instance, _, _, _, _) in enumerate(self.pins):
            self.by_instance.setdefault(instance, []).append(index)

    def name(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        view = self.cells.get(netlist.rvt_name(master)) or self.cells.get(master)
        if view is None:
            raise Proof("no view of cell %s" % master)
        kind = view[1].get(re.sub(r"\[\d+\]$", "", pin))
        if kind is None:
            raise Proof("cell %s has no pin %s" % (master, pin))
        return kind

    def elaborate(self, name, prefix, ports):
        module = self.modules[name]

        # Each tie to a constant is a net of its own
        def resolve(bit):
            if re.match(r"1'b[01]$", bit):
                self.constants += 1
                return "%s#%d" % (bit, self.constants)
            return prefix + bit

        for left, right in module.assigns:
            self.alias[resolve(left)] = resolve(right)
        for instance, (master, pins) in module.instances.items():
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    kind = child.direction.get(pin)
                    names = netlist.bit_names(pin, child.width.get(pin))
                    for pin_bit, net in zip(names, bits):
                        inner = prefix + instance + "/" + pin_bit
                        if kind == "input":
                            self.edges.setdefault(resolve(net), []).append(inner)
                        elif kind == "output":
                            self.edges.setdefault(inner, []).append(resolve(net))
                        else:
                            raise Proof("port %s of %s has no direction" % (pin, master))
                self.elaborate(master, prefix + instance + "/", ports)
                continue
            for pin, bits in pins.items():
                kind = self.direction(master, pin)
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, bit) for bit in reversed(range(len(bits)))]
                for pin_bit, net in zip(names, bits):
                    self.pins.append((prefix + instance, master, pin_bit, resolve(net), kind))


def kind_of(master):
    if master.startswith("SDF"):
        return "scan"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith("fake"):
        return "memory"
    return "logic"


# Scan enable: every scan flip-flop and clock gate takes SE from the scan_en
# port through buffers and an even number of inverters, so with scan_en at 1
# each flip-flop loads its scan input and each gate passes its clock
def check_enables(flat):
    count = 0
    for index, (instance, master, pin, net, _) in enumerate(flat.pins):
        if pin != "SE" or kind_of(master) not in ("scan", "gate"):
            continue
        count += 1
        inversions = 0
        for _ in range(256):
            if net == "scan_en":
                break
            if net in flat.back:
                net = flat.back[net]
                continue
            if net not in flat.driver:
                raise Proof("SE of %s reaches net %s, which has no driver" % (instance, net))
            driver, driver_master, _, _, _ = flat.pins[flat.driver[net]]
            if not (BUFFER.match(driver_master) or INVERTER.match(driver_master)):
                raise Proof("SE of %s is driven by %s (%s), not from scan_en" % (instance, driver, driver_master))
            if INVERTER.match(driver_master):
                inversions += 1
            inputs = [flat.pins[other] for other in flat.by_instance[driver] if flat.pins[other][4] == "input"]
            net = inputs[0][3]
        else:
            raise Proof("SE of %s: no end after 256 steps" % instance)
        if inversions % 2:
            raise Proof("SE of %s is scan_en inverted" % instance)
    return count


# Everything that a net can reach in shift mode, over every later cycle:
# through logic, flip-flops off the chains and memories, to the end points
# where its value is of no use to a chain
def cone(flat, start):
    harmless = 0
    seen = set()
    queue = deque()
    for net in start:
        origin = flat.pins[flat.driver[net]][0] if net in flat.driver else net
        queue.append((net, origin))
    while queue:
        net, origin = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net == "scan_out" or net.startswith("scan_out["):
            raise Proof("%s reaches the port %s" % (origin, net))
        for target in flat.edges.get(net, []):
            queue.append((target, origin))
        for index in flat.loads.get(net, []):
            instance, master, pin, _, _ = flat.pins[index]
            kind = kind_of(master)
            if (kind == "scan" and pin == "D") or (kind == "gate" and pin == "ENA"):
                harmless += 1
                continue
            if kind in ("scan", "gate"):
                raise Proof("%s reaches %s/%s (%s)" % (origin, instance, pin, master))
            for other in flat.by_instance[instance]:
                if flat.pins[other][4] == "output":
                    queue.append((flat.pins[other][3], origin))
    return harmless, len(seen)


def prove(flat, level):
    good = True

    def report(ok, text):
        nonlocal good
        print("shift-paths: %s %s: %s" % ("PASS" if ok else "FAIL", level, text))
        good = good and ok

    try:
        count = check_enables(flat)
        report(count > 0, "%d scan flip-flops and clock gates take SE from scan_en, so no functional data input "
               "or gate enable is loaded in shift mode" % count)
    except Proof as error:
        report(False, "scan enable: %s" % error)

    firsts = sorted({net for instance, master, pin, net, kind in flat.pins
                     if kind == "output" and kind_of(master) == "flop" and instance.endswith("u_first")})
    try:
        harmless, size = cone(flat, firsts)
        report(len(firsts) > 0, "%d synchronizer first stages reach only functional data inputs and gate enables "
               "(%d end pins, %d nets)" % (len(firsts), harmless, size))
    except Proof as error:
        report(False, "synchronizer first stages: %s" % error)

    if level == "pornic_rtr":
        pins = sorted(net for net in flat.back if re.match(r"u_port_\w+/(sa_|xb_in_|cfg_)", net))
        try:
            harmless, size = cone(flat, pins)
            report(len(pins) > 0, "%d spine and configuration input bits of the partitions reach only functional "
                   "data inputs and gate enables (%d end pins, %d nets)" % (len(pins), harmless, size))
        except Proof as error:
            report(False, "partition inputs: %s" % error)
    return good


def load(args):
    modules = {}
    for path in args.netlist:
        netlist.read_netlist(path, modules)
    cells = netlist.kit_pins(netlist.kit_model_files(args.flow_home))
    cells.update(netlist.rtl_macro_pins(args.memory_model))
    if args.top not in modules:
        raise Proof("no module %s in the netlists" % args.top)
    return modules, cells


# Self-test: damaged copies of the parsed netlist must fail
def scan_flop(module):
    for instance, (master, pins) in sorted(module.instances.items()):
        if master.startswith("SDF"):
            return instance, master, pins
    raise Proof("no scan flip-flop in %s" % module.name)


def first_stage_output(module):
    for instance, (master, pins) in sorted(module.instances.items()):
        if instance.endswith("u_first") and kind_of(master) == "flop":
            for pin, bits in pins.items():
                if pin in ("Q", "QN"):
                    return bits[0]
    raise Proof("no synchronizer first stage in %s" % module.name)


def self_test(modules, cells, args):
    level = modules[args.top]
    inner = modules.get(args.partition) if args.partition else level
    cases = []

    broken = copy.deepcopy(modules)
    target = broken[inner.name]
    instance, master, pins = scan_flop(target)
    pins = dict(pins)
    pins["SE"] = ["1'b0"]
    target.instances[instance] = (master, pins)
    cases.append(("SE of %s/%s tied low" % (inner.name, instance), broken))

    broken = copy.deepcopy(modules)
    target = broken[inner.name]
    instance, master, pins = scan_flop(target)
    pins = dict(pins)
    pins["SI"] = [first_stage_output(target)]
    target.instances[instance] = (master, pins)
    cases.append(("SI of %s/%s on a first stage" % (inner.name, instance), broken))

    if args.partition:
        broken = copy.deepcopy(modules)
        target = broken[inner.name]
        instance, master, pins = scan_flop(target)
        spine = next(bit for port in sorted(target.direction) if port.startswith("sa_")
                     and target.direction[port] == "input" for bit in netlist.bit_names(port, target.width.get(port)))
        pins = dict(pins)
        pins["SI"] = [spine]
        target.instances[instance] = (master, pins)
        cases.append(("SI of %s/%s on the spine input %s" % (inner.name, instance, spine), broken))

    good = True
    for description, damaged in cases:
        print("shift-paths: self-test %s" % description)
        if prove(Flat(damaged, cells, args.top), args.top):
            print("shift-paths: self-test FAIL, the damaged netlist passed")
            good = False
        else:
            print("shift-paths: self-test caught it")
    print("shift-paths: self-test %s" % ("PASS" if good else "FAIL"))
    return good


def main():
    parser = argparse.ArgumentParser(description="Prove the shift-mode hold exceptions on a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; give the partition netlist after the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default=None, help="module of the hardened partition, at the top")
    parser.add_argument("--memory-model", action="append", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--self-test", action="store_true", help="also run on damaged copies, which must fail")
    args = parser.parse_args()

    try:
        modules, cells = load(args)
        print("shift-paths: %s from %s" % (args.top, ", ".join(args.netlist)))
        good = prove(Flat(modules, cells, args.top), args.top)
        if args.self_test:
            good = self_test(modules, cells, args) and good
    except (Proof, netlist.NetlistError, OSError, KeyError, StopIteration) as error:
        print("shift-paths: FAIL, netlist not read: %s" % error)
        good = False
    print("SHIFT PATHS %s %s" % (args.top, "PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
