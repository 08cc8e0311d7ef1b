#!/usr/bin/env python3
# Scan chain order of a routed netlist

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

CLOCK_PORT = re.compile(r"(?:^|_)(core|rx|tx)_clk$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Follow a clock net back to an input port through buffers, inverters, clock
# gates and the functional input of the clock multiplexer
def clock_port(design, name, net):
    module = design.modules[name]
    table = design.driver_table(name)
    multiplexer = None
    for _ in range(64):
        driver = table.get(net)
        if driver is None:
            return None, multiplexer
        if driver[0] == "port":
            return net, multiplexer
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = module.instances[driver[1]]
        if re.match(r"(BUF|HB|INV)", master):
            net = pins["A"][0]
        elif master.startswith("ICG"):
            net = pins["CLK"][0]
        elif master.startswith("AO22"):
            multiplexer = driver[1]
            net = pins["A1"][0]
        else:
            return None, multiplexer
    return None, multiplexer


class Clocks:
    def __init__(self, design):
        self.design = design
        self.found = {}

    # Clock port, its domain and the multiplexer of a flip-flop given by its
    # path from the level, with the partition's own port carried up to the
    # level's port
    def of(self, name, path):
        key = (name, path)
        if key in self.found:
            return self.found[key]
        module = self.design.modules[name]
        if "/" in path:
            instance, inner = path.split("/", 1)
            master, pins = module.instances[instance]
            port, domain, multiplexer = self.of(master, inner)
            multiplexer = instance + "/" + multiplexer if multiplexer else None
            outer = clock_port(self.design, name, pins[port][0])[0] if port else None
            result = (outer, domain if outer else None, multiplexer)
        else:
            master, pins = module.instances[path]
            port, multiplexer = clock_port(self.design, name, pins["CLK"][0])
            match = CLOCK_PORT.search(port or "")
            result = (port, match.group(1) if match else None, multiplexer)
        self.found[key] = result
        return result


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.through = []
        self.inverters = 0
        self.parity = 0
        self.domain = None
        self.ports = []
        self.multiplexers = []


# Flip-flops of a chain in shift order, scan_in first, as paths with their
# cells. A partition's stretch is taken from the partition's own chain,
# because at the level above the tracer keeps the stretch's members but not
# their order.
def shift_order(design, name, number):
    traced = design.chain(name, number)
    if traced.broken:
        raise Failure("chain %d of %s is broken: %s" % (number, name, traced.broken))
    module = design.modules[name]
    unused = list(traced.through)
    flops = []
    through = []
    position = 0
    while position < len(traced.flops):
        path = traced.flops[position]
        if "/" not in path:
            flops.append((path, module.instances[path][0]))
            position += 1
            continue

        # Find which of the partition's chains this stretch belongs to
        instance, inner = path.split("/", 1)
        master = module.instances[instance][0]
        bits = netlist.bit_names("scan_in", design.modules[master].width.get("scan_in"))
        stretch = None
        for entry in unused:
            if entry[0] != instance:
                continue
            inner_number = int(re.search(r"\[(\d+)\]", bits[entry[1]]).group(1))
            inner_flops = shift_order(design, master, inner_number)[0]
            if inner in {flop for flop, _ in inner_flops}:
                stretch = (entry, inner_number, inner_flops)
                break
        if stretch is None:
            raise Failure("chain %d of %s: %s lies on no chain of %s" % (number, name, path, instance))
        entry, inner_number, inner_flops = stretch
        unused.remove(entry)
        found = set(traced.flops[position:position + len(inner_flops)])
        if found != {instance + "/" + flop for flop, _ in inner_flops}:
            raise Failure("chain %d of %s: the stretch through %s differs from its chain %d" %
                          (number, name, instance, inner_number))
        flops.extend((instance + "/" + flop, cell) for flop, cell in inner_flops)
        through.append((instance, inner_number))
        position += len(inner_flops)
    return flops, through


def trace(design, top):
    module = design.modules[top]
    count = scan_shift.scan_width(module)
    clocks = Clocks(design)
    chains = []
    for number in range(count):
        chain = Chain(number)
        chain.flops, chain.through = shift_order(design, top, number)
        traced = design.chain(top, number)
        chain.inverters = traced.inverters
        chain.parity = traced.parity
        if chain.parity != (len(chain.flops) + chain.inverters) % 2:
            raise Failure("chain %d: polarity does not follow from its stages" % number)

        # One clock domain for every flip-flop of the chain
        domains = collections.Counter()
        ports = collections.Counter()
        multiplexers = collections.Counter()
        for path, _ in chain.flops:
            port, domain, multiplexer = clocks.of(top, path)
            if domain is None:
                raise Failure("chain %d: no clock port found for %s" % (number, plain(path)))
            domains[domain] += 1
            ports[port] += 1
            multiplexers[plain(multiplexer or "none")] += 1
        if len(domains) != 1:
            raise Failure("chain %d mixes clock domains: %s" %
                          (number, ", ".join("%s %d" % item for item in domains.most_common())))
        chain.domain = next(iter(domains))
        chain.ports = sorted(ports)
        chain.multiplexers = sorted(multiplexers)
        chains.append(chain)
    return chains


# Every scan flip-flop of every level on exactly one chain, and every chain of
# a partition copy passed exactly once at the top
def check_coverage(design, top, chains):
    problems = []
    names = [top] + sorted({master for master, _ in design.modules[top].instances.values()
                            if master in design.modules})
    for name in names:
        module = design.modules[name]
        scan_flops = {instance for instance, (master, _) in module.instances.items() if master.startswith("SDF")}
        if not scan_flops:
            continue
        count = scan_shift.scan_width(module)
        owned = []
        for number in range(count):
            owned.extend(flop for flop, _ in shift_order(design, name, number)[0] if "/" not in flop)
        missing = scan_flops - set(owned)
        twice = len(owned) - len(set(owned))
        print("order: %s has %d scan flip-flops, %d on its %d chains" % (name, len(scan_flops), len(set(owned)), count))
        if missing or twice:
            problems.append("%s: %d scan flip-flops on no chain (%s), %d on two" %
                            (name, len(missing), ", ".join(plain(flop) for flop in sorted(missing)[:3]), twice))
    passed = collections.Counter(entry for chain in chains for entry in chain.through)
    for instance, (master, _) in sorted(design.modules[top].instances.items()):
        if master not in design.modules or "scan_out" not in design.modules[master].direction:
            continue
        for number in range(scan_shift.scan_width(design.modules[master])):
            if passed[(instance, number)] != 1:
                problems.append("%s chain %d is passed %d times by the chains of %s" %
                                (instance, number, passed[(instance, number)], top))
    return problems


# Chains that the stitching wrote at placement, against the traced order
def compare_stitching(path, chains):
    recorded = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise Failure("%s: cannot read '%s'" % (path, line.rstrip()))
            recorded.setdefault(int(words[0]), []).append((words[1], words[2]))
    problems = []
    traced = {chain.number: chain for chain in chains}
    for number, entries in recorded.items():
        if number not in traced:
            problems.append("chain %d of the stitching is not traced" % number)
            continue
        own = [(plain(flop), cell) for flop, cell in traced[number].flops if "/" not in flop]
        names = [flop for flop, _ in own]
        written = [flop for flop, _ in entries]
        if names != written:
            first = next((index for index, pair in enumerate(zip(names, written)) if pair[0] != pair[1]),
                         min(len(names), len(written)))
            problems.append("chain %d: %d flip-flops traced, %d stitched, first difference at position %d" %
                            (number, len(names), len(written), first + 1))
            continue
        resized = sum(1 for (_, cell), (_, written_cell) in zip(own, entries) if cell != written_cell)
        print("order: chain %d matches the stitching, %d flip-flops, %d with another cell since" %
              (number, len(names), resized))
    others = sorted(set(traced) - set(recorded))
    if others:
        print("order: chains %s are not in the stitching record" % compact(others))
    return problems


def compact(numbers):
    ranges = []
    for number in numbers:
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join("%d-%d" % (low, high) if high > low else "%d" % low for low, high in ranges)


def write_order(path, top, netlists, chains):
    lines = [
        "# Scan chains of %s in shift order" % top,
        "#",
        "# Traced from the netlists %s." % ", ".join(os.path.basename(path) for path in netlists),
        "# Flip-flops are numbered from scan_in. Every scan flip-flop passes the",
        "# chain on from its inverting output QN, so a chain inverts once per",
        "# flip-flop and once per inverter on it. Odd polarity means that scan_out",
        "# shows the complement of the bit that entered at scan_in.",
        "",
        "%-6s %-12s %-13s %-7s %-12s %7s %10s %10s %9s  %s" % ("chain", "scan_in", "scan_out", "domain", "clock",
                                                            "length", "inverting", "inverters", "polarity",
                                                            "through"),
    ]
    for chain in chains:
        through = " ".join("%s:%d" % entry for entry in chain.through) or "-"
        lines.append("%-6d %-12s %-13s %-7s %-12s %7d %10d %10d %9s  %s" % (
            chain.number, "scan_in[%d]" % chain.number, "scan_out[%d]" % chain.number, chain.domain,
            ",".join(chain.ports), len(chain.flops), len(chain.flops) + chain.inverters, chain.inverters,
            "odd" if chain.parity else "even", through))
    for chain in chains:
        lines.append("")
        lines.append("chain %d scan_in[%d] scan_out[%d] domain %s clock %s multiplexer %s length %d" % (
            chain.number, chain.number, chain.number, chain.domain, ",".join(chain.ports),
            ",".join(chain.multiplexers), len(chain.flops)))
        for index, (flop, cell) in enumerate(chain.flops, 1):
            lines.append("%d %s %s" % (index, plain(flop), cell))
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def run(args, netlists, out, label):
    print("order: %s from %s" % (label, ", ".join(netlists)))
    start = time.time()
    try:
        design = scan_shift.load(netlists, args)
        if args.top not in design.modules:
            raise Failure("no module %s in the netlists" % args.top)
        chains = trace(design, args.top)
        problems = check_coverage(design, args.top, chains)
        if args.stitching:
            problems += compare_stitching(args.stitching, chains)
    except (Failure, netlist.NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        problems = [str(error)]
        chains = []
    for problem in problems:
        print("order: FAIL %s" % problem)
    if problems:
        if out and os.path.exists(out):
            os.remove(out)
            print("order: removed the old %s" % out)
        return False
    print("%-6s %-7s %-12s %7s %10s %9s  %s" % ("chain", "domain", "clock", "length", "inverting", "polarity",
                                               "through"))
    for chain in chains:
        print("%-6d %-7s %-12s %7d %10d %9s  %s" % (
            chain.number, chain.domain, ",".join(chain.ports), len(chain.flops), len(chain.flops) + chain.inverters,
            "odd" if chain.parity else "even", " ".join("%s:%d" % entry for entry in chain.through) or "-"))
    if out:
        write_order(out, args.top, netlists, chains)
        print("order: wrote %s" % out)
    print("order: %s %d chains, %d flip-flops in %.1f s" % (label, len(chains),
                                                         sum(len(chain.flops) for chain in chains),
                                                         time.time() - start))
    return True


# Self-test damage beyond the tracer's own: two neighbours of a chain swapped,
# and one flip-flop moved to another clock domain

def first_own_run(design, top, length):
    for number in range(scan_shift.scan_width(design.modules[top])):
        flops = [flop for flop, _ in shift_order(design, top, number)[0]]
        for index in range(len(flops) // 2, len(flops) - length + 1):
            window = flops[index:index + length]
            if all("/" not in flop for flop in window):
                return window
    raise Failure("no %d neighbouring flip-flops of %s on one chain" % (length, top))


# A net as the netlist writes it, with an escaped name ended by a space
def net_text(module, net):
    if not net.startswith("\\") or net in module.width:
        return net + " " if net.startswith("\\") else net
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and match.group(1) in module.width:
        return "%s [%s]" % match.groups()
    raise Failure("cannot write the net %s" % net)


def damage(args, target, mode):
    if mode in ("link", "partition"):
        return scan_shift.damage(args, target, mode)
    design = scan_shift.load(args.netlist, args)
    module = design.modules[args.top]
    with open(args.netlist[0]) as handle:
        text = handle.read()
    if mode == "order":
        first, second, third = first_own_run(design, args.top, 3)
        cells = {flop: module.instances[flop] for flop in (first, second, third)}
        nets = {flop: {pin: net_text(module, cells[flop][1][pin][0]) for pin in ("SI", "QN")} for flop in cells}
        text = scan_shift.replace_connection(text, cells[second][0], second, "SI", 0, nets[first]["SI"])
        text = scan_shift.replace_connection(text, cells[first][0], first, "SI", 0, nets[second]["QN"])
        text = scan_shift.replace_connection(text, cells[third][0], third, "SI", 0, nets[first]["QN"])
        description = "%s and %s swapped on their chain" % (plain(first), plain(second))
    else:
        victim = first_own_run(design, args.top, 1)[0]
        master, pins = module.instances[victim]
        _, domain, _ = Clocks(design).of(args.top, victim)
        other = next((port for port in sorted(module.direction) if module.direction[port] == "input"
                      and CLOCK_PORT.search(port) and CLOCK_PORT.search(port).group(1) != domain), None)
        if other is None:
            return None
        text = scan_shift.replace_connection(text, master, victim, "CLK", 0, other)
        description = "CLK of %s on %s" % (plain(victim), other)
    with open(target, "w") as handle:
        handle.write(text)
    return description


def self_test(args):
    print("order: self-test on damaged copies of %s" % args.netlist[0])
    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    good = True
    for mode in ("link", "partition", "order", "clock"):
        if mode == "order" and not args.stitching:
            print("order: self-test order skipped, no stitching record to hold the order against")
            continue
        copy = os.path.join(folder, "damaged_%s.v" % mode)
        try:
            description = damage(args, copy, mode)
        except (Failure, netlist.NetlistError, OSError, KeyError, IndexError, StopIteration) as error:
            print("order: self-test FAIL, no damaged copy: %s" % error)
            good = False
            continue
        if description is None:
            print("order: self-test %s skipped, %s has no such place" % (mode, args.top))
            continue
        print("order: self-test %s: %s" % (mode, description))
        if run(args, [copy] + args.netlist[1:], None, "self-test %s" % mode):
            print("order: self-test FAIL, the damaged %s netlist passed" % mode)
            good = False
        else:
            print("order: self-test %s failed as it must" % mode)
    print("order: self-test %s" % ("PASS" if good else "FAIL"))
    return good


def main():
    parser = argparse.ArgumentParser(description="Write the shift order of every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; give the partition netlist after the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="chain order file to write")
    parser.add_argument("--stitching", default=None, help="chain file that the stitching wrote, to compare")
    parser.add_argument("--memory-model", action="append", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--work", default=None, help="folder for the self-test's damaged copies")
    parser.add_argument("--self-test", action="store_true", help="also run on damaged copies, which must fail")
    args = parser.parse_args()
    if args.self_test and not args.work:
        parser.error("--self-test needs --work")

    good = run(args, args.netlist, args.out, args.top)
    if args.self_test:
        good = self_test(args) and good
    print("SCAN ORDER %s %s" % (args.top, "PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
