#!/usr/bin/env python3
# Scan shift simulation of a placed or routed netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class Chain:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.parity = 0
        self.broken = None
        self.through = []
        self.gate = None


# Drivers and pin directions of every module
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chains = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        view = self.cells.get(netlist.rvt_name(master))
        if view is None:
            raise netlist.NetlistError("no view of cell %s" % master)
        return view[1].get(pin)

    def pin_bits(self, master, pin):
        if master in self.modules:
            return netlist.bit_names(pin, self.modules[master].width.get(pin))
        return [pin]

    def driver_table(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        table = {}
        for port, kind in module.direction.items():
            if kind == "input":
                for bit in netlist.bit_names(port, module.width.get(port)):
                    table[bit] = ("port", bit)
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(master, pin), bits):
                    if net in table and table[net][0] != "port":
                        raise netlist.NetlistError("net %s in %s has two drivers" % (net, name))
                    table[net] = ("cell", instance, pin_bit)
        self.drivers[name] = table
        return table

    # Trace one chain from its scan_out back to its scan_in. Every net has one
    # driver, so the walk never branches.
    def from_port(self, name, net, port):
        # Follow buffers, inverters and assignments back from a net to an input port
        # Repair can drive the net through inverter pairs, so the port counts only
        # through an even number of inverters.
        module = self.modules[name]
        table = self.driver_table(name)
        inverted = False
        for _ in range(64):
            if net == port:
                return not inverted
            driver = table.get(net)
            if driver is None or driver[0] == "port":
                return False
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = module.instances[driver[1]]
            if driver[2] != "Y":
                return False
            if master.startswith("INV"):
                inverted = not inverted
            elif not re.match(r"(BUF|HB)", master):
                return False
            net = pins["A"][0]
        return False

    def chain(self, name, number):
        key = (name, number)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        table = self.driver_table(name)
        result = Chain()
        net = "scan_out[%d]" % number
        target = "scan_in[%d]" % number
        seen = set()
        while True:
            if net in seen:
                result.broken = "loop at net %s" % net
                break
            seen.add(net)
            driver = table.get(net)
            if driver is None:
                result.broken = "net %s has no driver" % net
                break
            if driver[0] == "port":
                if net != target:
                    result.broken = "reaches input %s instead of %s" % (net, target)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            master, pins = module.instances[instance]
            if master in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    result.broken = "driven by %s pin %s of %s" % (master, pin, instance)
                    break
                inner = self.chain(master, int(match.group(1)))
                if inner.broken:
                    result.broken = "%s: %s" % (instance, inner.broken)
                    break
                result.flops.extend("%s/%s" % (instance, flop) for flop in inner.flops)
                result.inverters += inner.inverters
                result.buffers += inner.buffers
                result.parity ^= inner.parity
                bits = netlist.bit_names("scan_in", self.modules[master].width.get("scan_in"))
                position = bits.index("scan_in[%s]" % match.group(1))
                result.through.append((instance, position))
                net = pins["scan_in"][position]
            elif master.startswith("SDF") and pin == "QN":
                result.flops.append(instance)
                result.parity ^= 1
                net = pins["SI"][0] if pins.get("SI") else None
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                result.buffers += 1
                net = pins["A"][0]
            elif master.startswith("INV") and pin == "Y":
                result.inverters += 1
                result.parity ^= 1
                net = pins["A"][0]
            elif master.startswith("AND2") and pin == "Y" and self.from_port(name, pins["B"][0], "scan_en"):
                # The gate that holds a scan output low in functional mode
                result.buffers += 1
                result.gate = instance
                net = pins["A"][0]
            else:
                result.broken = "driven by %s pin %s of %s" % (master, pin, instance)
                break
            if net is None:
                result.broken = "open input on the chain"
                break
        result.flops.reverse()
        self.chains[key] = result
        return result


def scan_width(module):
    width = module.width.get("scan_out")
    if "scan_in" not in module.direction or "scan_out" not in module.direction or width is None:
        raise netlist.NetlistError("%s has no scan_in and scan_out buses" % module.name)
    return abs(width[0] - width[1]) + 1


# Chain table and a harness that ties every other input low
def write_setup(path, module, chains):
    count = len(chains)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    parities = ", ".join(str(chain.parity) for chain in chains)
    lines = [
        "// Scan chains of %s, traced from the netlist" % module.name,
        "",
        "package scan_setup;",
        "  localparam int CHAINS = %d;" % count,
        "  localparam int LENGTH[CHAINS] = '{%s};" % lengths,
        "  localparam bit PARITY[CHAINS] = '{%s};" % parities,
        "endpackage",
        "",
        "module scan_dut (",
        "    input  logic scan_clk,",
        "    input  logic scan_mode,",
        "    input  logic scan_en,",
        "    input  logic [%d:0] scan_in," % (count - 1),
        "    output logic [%d:0] scan_out" % (count - 1),
        ");",
        "",
    ]
    connections = []
    for port in module.ports:
        if port in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif module.direction.get(port) == "input":
            width = module.width.get(port)
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            connections.append(".%s(%d'b0)" % (port, size))
        else:
            connections.append(".%s()" % port)
    lines.append("  %s u_design (" % module.name)
    lines.append(",\n".join("      " + connection for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def masters_in(modules):
    return {master for module in modules.values() for master, _ in module.instances.values()}


def run_simulation(args, work, modules, top, chains):
    models = os.path.join(work, "flavour_cells.v")
    kit_files = netlist.kit_model_files(args.flow_home)
    count = netlist.write_flavour_models(masters_in(modules) - set(modules), netlist.kit_pins(kit_files), models)
    print("scan: %d LVT and SLVT cells wrapped on the RVT models" % count)

    setup = os.path.join(work, "scan_setup.sv")
    write_setup(setup, modules[top], chains)
    files = kit_files + [models] + args.memory_model + args.netlist + [setup, os.path.join(HERE, "scan_shift_tb.sv")]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    command = args.simulate.format(top="scan_shift_tb", files=file_list)
    log = os.path.join(work, "simulation.log")
    print("scan: simulating, log in %s" % log)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(command) + ["+seed=%d" % args.seed], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:"):
                print("  " + line.rstrip())
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
    elapsed = time.time() - start
    with open(log) as handle:
        text = handle.read()
    return status, elapsed, text


def load(paths, args):
    modules = {}
    for path in paths:
        netlist.read_netlist(path, modules)
    cells = netlist.kit_pins(netlist.kit_model_files(args.flow_home))
    cells.update(netlist.rtl_macro_pins(args.memory_model))
    return Design(modules, cells)


# Trace and simulate one level
def check(args, label):
    work = os.path.abspath(os.path.join(args.work, label))
    os.makedirs(work, exist_ok=True)
    print("scan: %s from %s" % (label, ", ".join(args.netlist)))
    start = time.time()
    try:
        design = load(args.netlist, args)
        modules = design.modules
        if args.top not in modules:
            raise netlist.NetlistError("no module %s in the netlists" % args.top)
        count = scan_width(modules[args.top])
        chains = [design.chain(args.top, number) for number in range(count)]
    except (netlist.NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print("scan: FAIL, netlist not traced: %s" % error)
        return False
    print("scan: traced %d chains in %.1f s" % (count, time.time() - start))

    # Every scan flip-flop must sit on exactly one chain
    good = True
    for name, module in modules.items():
        scan_flops = {instance for instance, (master, _) in module.instances.items() if master.startswith("SDF")}
        if not scan_flops:
            continue
        chained = [flop for (owner, _), chain in design.chains.items() if owner == name for flop in chain.flops
                   if "/" not in flop]
        missing = scan_flops - set(chained)
        twice = len(chained) - len(set(chained))
        print("scan: %s has %d scan flip-flops, %d on its chains" % (name, len(scan_flops), len(set(chained))))
        if missing or twice:
            print("scan: FAIL %s: %d scan flip-flops on no chain (%s), %d on two" %
                  (name, len(missing), ", ".join(sorted(missing)[:3]), twice))
            good = False

    try:
        status, elapsed, text = run_simulation(args, work, modules, args.top, chains)
    except (netlist.NetlistError, OSError) as error:
        print("scan: FAIL, no simulation: %s" % error)
        return False
    results = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) parity (\d) first_known (-?\d+) checked (\d+) "
                             r"mismatches (\d+) early (\d+) (PASS|FAIL)$", text, re.M):
        results[int(match.group(1))] = match
    summary = re.search(r"^SCAN SUMMARY (\d+) of (\d+) chains pass$", text, re.M)

    print("%-6s %7s %6s %9s %9s %11s  %s" % ("chain", "length", "parity", "inverters", "buffers", "first out",
                                             "result"))
    passed = 0
    for number, chain in enumerate(chains):
        match = results.get(number)
        reasons = []
        if chain.broken:
            reasons.append("broken: " + chain.broken)
        if match is None:
            reasons.append("no result from the simulation")
        else:
            if int(match.group(2)) != len(chain.flops) or int(match.group(3)) != chain.parity:
                reasons.append("simulated another length or parity")
            if match.group(8) != "PASS":
                reasons.append("%s mismatches of %s bits, %s known too early" %
                               (match.group(6), match.group(5), match.group(7)))
        first = match.group(4) if match else "-"
        verdict = "FAIL " + "; ".join(reasons) if reasons else "PASS"
        print("%-6d %7d %6s %9d %9d %11s  %s" % (number, len(chain.flops), "odd" if chain.parity else "even",
                                                 chain.inverters, chain.buffers, first, verdict))
        if not reasons:
            passed += 1
    if status != 0:
        print("scan: FAIL, the simulator ended with %s after %.0f s" % (status, elapsed))
        good = False
    if summary is None:
        print("scan: FAIL, no summary line from the simulation")
        good = False
    good = good and passed == len(chains)
    print("scan: %s %d of %d chains pass, simulation %.0f s  %s" % (label, passed, len(chains), elapsed,
                                                                    "PASS" if good else "FAIL"))
    return good


# Self-test damage on a copy of the first netlist

def replace_connection(text, master, instance, pin, position, value):
    name = re.escape(instance + " ") if instance.startswith("\\") else re.escape(instance) + r"\b"
    found = re.search(r"\b%s\s+%s\s*\(" % (re.escape(master), name), text)
    if not found:
        raise netlist.NetlistError("instance %s not found in the text" % instance)
    end = text.index(";", found.end())
    body = text[found.end():end]
    connection = re.search(r"\.%s\s*\(" % pin, body)
    if not connection:
        raise netlist.NetlistError("pin %s of %s not found" % (pin, instance))
    depth = 1
    cursor = connection.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(body[cursor], 0)
        cursor += 1
    inner = body[connection.end():cursor - 1].strip()
    if inner.startswith("{"):
        bits = [bit.strip() for bit in inner[1:-1].split(",")]
        bits[position] = value
        inner = "{" + ", ".join(bits) + "}"
    else:
        inner = value
    body = body[:connection.end()] + inner + body[cursor - 1:]
    return text[:found.end()] + body + text[end:]


def damage(args, target, mode):
    design = load(args.netlist, args)
    module = design.modules[args.top]
    with open(args.netlist[0]) as handle:
        text = handle.read()
    chains = [design.chain(args.top, number) for number in range(scan_width(module))]
    if any(chain.broken for chain in chains):
        raise netlist.NetlistError("a chain is broken before the damage")

    # Cut the link into a submodule, or damage a flip-flop of the module
    # itself near the middle of its first chain
    if mode == "partition":
        crossing = [chain for chain in chains if chain.through]
        if not crossing:
            return None
        instance, position = crossing[0].through[0]
        master = module.instances[instance][0]
        text = replace_connection(text, master, instance, "scan_in", position, "1'b0")
        bit = netlist.bit_names("scan_in", design.modules[master].width.get("scan_in"))[position]
        description = "%s of %s on 1'b0" % (bit, instance)
    elif mode == "gate":
        # Drive the first output gate from the inverted scan enable
        gates = [chain.gate for chain in chains if chain.gate]
        if not gates:
            return None
        master, pins = module.instances[gates[0]]
        enable = pins["B"][0]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", enable):
            raise netlist.NetlistError("enable net %s of %s is not a plain name" % (enable, gates[0]))
        text = replace_connection(text, master, gates[0], "B", 0, "scan_gate_inverted")
        header = re.search(r"\bmodule\s+%s\b" % re.escape(args.top), text)
        if not header:
            raise netlist.NetlistError("module %s not found in the text" % args.top)
        end = text.index("endmodule", header.end())
        text = (text[:end] + " wire scan_gate_inverted;\n"
                " INVx1_ASAP7_75t_R scan_gate_inverter (.A(%s),\n    .Y(scan_gate_inverted));\n" % enable
                + text[end:])
        description = "B of %s on the inverse of %s" % (gates[0], enable)
    else:
        own = [[flop for flop in chain.flops if "/" not in flop] for chain in chains]
        own = [flops for flops in own if flops]
        if not own:
            raise netlist.NetlistError("no scan flip-flop of %s on a chain" % args.top)
        victim = own[0][len(own[0]) // 2]
        master, pins = module.instances[victim]
        pin = "SI" if mode == "link" else "SE"
        value = pins["D"][0] if mode == "link" else "1'b0"
        text = replace_connection(text, master, victim, pin, 0, value)
        description = "%s of %s on %s" % (pin, victim, value)
    with open(target, "w") as handle:
        handle.write(text)
    return description


def self_test(args):
    print("scan: self-test on damaged copies of %s" % args.netlist[0])
    good = True
    folder = os.path.join(os.path.abspath(args.work), args.label or args.top)
    for mode in ("link", "enable", "partition", "gate"):
        copy = os.path.join(folder, "damaged_%s.v" % mode)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        try:
            description = damage(args, copy, mode)
        except (netlist.NetlistError, OSError, KeyError, IndexError) as error:
            print("scan: self-test FAIL, no damaged copy: %s" % error)
            good = False
            continue
        if description is None:
            print("scan: self-test %s skipped, no chain of %s %s" % (mode, args.top, {
                "partition": "passes a submodule", "gate": "ends at an output gate"}[mode]))
            continue
        print("scan: self-test %s: %s" % (mode, description))
        trial = argparse.Namespace(**vars(args))
        trial.netlist = [copy] + args.netlist[1:]
        trial.work = folder
        if check(trial, "self_test_%s" % mode):
            print("scan: self-test FAIL, the damaged %s netlist passed" % mode)
            good = False
        else:
            print("scan: self-test %s failed as it must" % mode)
    print("scan: self-test %s" % ("PASS" if good else "FAIL"))
    return good


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; give the partition netlist after the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--memory-model", action="append", default=[])
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--self-test", action="store_true", help="also run on damaged copies, which must fail")
    args = parser.parse_args()

    good = check(args, args.label or args.top)
    if args.self_test:
        good = self_test(args) and good
    print("SCAN SHIFT %s %s" % (args.label or args.top, "PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
