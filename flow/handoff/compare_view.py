#!/usr/bin/env python3
# Top timing view against flat timing at its ports

import argparse
import concurrent.futures
import os
import re
import shlex
import statistics
import subprocess
import sys
import time

from netlist_ports import Unreadable, read_ports, write_wrapper

HERE = os.path.dirname(os.path.abspath(__file__))


def corner_files(entries, option):
    found = {}
    for entry in entries:
        key, separator, files = entry.partition("=")
        if not separator or not files.split():
            raise SystemExit(f"compare: {option} {entry}: expected NAME=FILES")
        found.setdefault(key, []).extend(files.split())
    return found


def run_session(args, label, variables):
    # Run one timer session, which must end with its port table
    log = os.path.join(args.work, f"{label}.log")
    started = time.time()
    print(f"compare: {label} started", flush=True)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.run) + [os.path.join(HERE, "compare_view.tcl")],
                                 env=dict(os.environ, **variables), stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    unmatched = [line for line in lines if re.search(args.unmatched, line)]
    summary = [line for line in lines if line.startswith("compare:")]
    if status or not summary or " ports in " not in summary[-1]:
        raise Unreadable(f"{label} failed ({status}): {lines[-1] if lines else 'no output'}, see {log}")
    print(f"compare: {label} done in {time.time() - started:.0f} s: {summary[-1][len('compare: '):]}", flush=True)
    return unmatched


def read_table(path):
    ports = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[1].startswith("# port direction clock delay value setup_ps hold_ps"):
        raise Unreadable(f"{path}: no port table")
    for line in lines[2:]:
        words = line.split()
        if len(words) != 7 or words[1] not in ("input", "output", "bidirect") or words[4] not in ("0", "1", "X"):
            raise Unreadable(f"{path}: cannot read '{line}'")
        slacks = [None if word == "none" else float(word) for word in words[5:]]
        ports[words[0]] = {"direction": words[1], "clock": words[2] == "1", "delay": words[3] == "1",
                           "value": words[4], "setup": slacks[0], "hold": slacks[1]}
    return ports


def grouped(names):
    # Shorten bus bits to NAME[*] with a count
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "[*]", name)
        counts[base] = counts.get(base, 0) + 1
    return " ".join(f"{base}" + (f" ({count})" if count > 1 else "") for base, count in sorted(counts.items()))


def compare(flat, view, mode, check, args, quiet=False):
    # Sort every port, then compare the slacks of those that both sessions time
    left_out = {}
    missing = []
    beyond = []
    compared = []
    if set(flat) != set(view):
        missing += sorted(set(flat) ^ set(view))
    for name in sorted(set(flat) & set(view)):
        one, other = flat[name], view[name]
        if one["clock"] or other["clock"]:
            reason = "clock port" if one["clock"] == other["clock"] else "clock in one session only"
        elif one["value"] != "X" or other["value"] != "X":
            reason = f"held at {one['value']} (flat) and {other['value']} (view) by case analysis"
        elif one["delay"] != other["delay"]:
            reason = "delay in one session only"
        elif not one["delay"] and one["setup"] is not None:
            reason = "no delay, bounded by a set_max_delay from the port"
        elif not one["delay"]:
            reason = "no delay and no timed path"
        else:
            reason = None
        if reason in ("clock in one session only", "delay in one session only"):
            missing.append(name)
            continue
        if reason:
            left_out.setdefault(reason, []).append(name)
            continue
        flat_slack, view_slack = one[check], other[check]
        if flat_slack is None or view_slack is None:
            missing.append(name)
            continue
        difference = view_slack - flat_slack
        bound = args.input_bound if one["direction"] == "input" else args.output_bound
        compared.append((name, one["direction"], flat_slack, view_slack, difference))
        if abs(difference) > bound:
            beyond.append(compared[-1])
    if not quiet:
        for reason, names in sorted(left_out.items()):
            print(f"compare: {mode} {check}: left out, {reason}: {len(names)}: {grouped(names)}")
    return compared, beyond, missing


def report(label, compared, beyond, missing, args):
    # Print the distribution by direction, the worst ports and one summary line
    spans = []
    for direction, bound in (("input", args.input_bound), ("output", args.output_bound)):
        values = sorted(entry[4] for entry in compared if entry[1] == direction)
        if not values:
            spans.append(f"no {direction}s")
            continue
        tail = values[max(0, round(0.95 * len(values)) - 1)]
        print(f"compare: {label}: {direction}s {len(values)}, view minus flat: min {values[0]:+.1f}, "
              f"median {statistics.median(values):+.1f}, 95% {tail:+.1f}, max {values[-1]:+.1f} ps, "
              f"bound {bound:g} ps")
        spans.append(f"{direction}s {values[0]:+.1f} to {values[-1]:+.1f} ps")
    for name, direction, flat_slack, view_slack, difference in sorted(compared, key=lambda entry: -abs(entry[4]))[:6]:
        print(f"compare: {label}: worst {name} ({direction}) flat {flat_slack:.1f} view {view_slack:.1f} "
              f"difference {difference:+.1f} ps")
    if missing:
        print(f"compare: {label}: missing a slack in one or both sessions: {len(missing)}: {grouped(missing)}")
    if beyond:
        print(f"compare: {label}: beyond the bound: {len(beyond)}: {grouped(entry[0] for entry in beyond)}")
    passed = not beyond and not missing
    print(f"compare: SUMMARY {label}: {len(compared)} ports compared, {', '.join(spans)}, "
          f"{len(beyond)} beyond the bounds (inputs {args.input_bound:g} ps, outputs {args.output_bound:g} ps), "
          f"{len(missing)} missing: {'PASS' if passed else 'FAIL'}", flush=True)
    return passed


def edit_lib(source, target, pin, related, types, tables, delta):
    # Shift the tables of matching timing groups of one pin, or drop the groups
    with open(source) as handle:
        lines = handle.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r'\s*pin\("' + re.escape(pin) + r'"\)', line)),
                 None)
    if start is None:
        raise Unreadable(f"{source}: no pin {pin}")
    depth = 0
    groups = []
    for index in range(start, len(lines)):
        if re.match(r"\s*timing\(\)\s*\{", lines[index]) and depth == 1:
            groups.append([index, None])
        depth += lines[index].count("{") - lines[index].count("}")
        if groups and groups[-1][1] is None and depth == 1:
            groups[-1][1] = index
        if depth == 0:
            break
    changed = 0
    dropped = []
    for first, last in groups:
        text = "".join(lines[first:last + 1])
        group_related = re.search(r'related_pin : "([^"]+)"', text)
        group_type = re.search(r"timing_type : (\w+)", text)
        if not group_related or (related and group_related.group(1) != related):
            continue
        if types and (not group_type or group_type.group(1) not in types):
            continue
        if delta is None:
            dropped.append((first, last))
            continue
        table = None
        inside = False
        for index in range(first, last + 1):
            opened = re.match(r"\s*(\w+)\(\w*\)\s*\{", lines[index])
            if opened:
                table = opened.group(1)
            if table in tables and "values(" in lines[index]:
                inside = True
            if inside:
                lines[index] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                    f"{float(value) + delta:.2f}" for value in match.group(1).split(",")) + '"', lines[index])
                if ");" in lines[index]:
                    inside = False
                    changed += 1
    for first, last in reversed(dropped):
        del lines[first:last + 1]
        changed += 1
    if not changed:
        raise Unreadable(f"{source}: nothing changed at pin {pin}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing view with flat timing at its ports")
    parser.add_argument("--run", required=True, help="command line of the timer, without the script")
    parser.add_argument("--unmatched", required=True, help="regular expression of warnings for unmatched objects")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--block-macro", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of every memory")
    parser.add_argument("--core-clock", required=True)
    parser.add_argument("--crossing-bound", required=True)
    parser.add_argument("--cell-lib", action="append", required=True, help="CORNER=FILES of the cells")
    parser.add_argument("--view-lib", action="append", required=True, help="CORNER=FILE of the top's view")
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--block-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--check", action="append", required=True, help="CORNER=setup or CORNER=hold")
    parser.add_argument("--input-bound", type=float, required=True, help="ps")
    parser.add_argument("--output-bound", type=float, required=True, help="ps")
    parser.add_argument("--view-derate", required=True, help="EARLY,LATE derate of the view's delays")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        early, late = (float(value) for value in args.view_derate.split(","))
    except ValueError:
        parser.error(f"--view-derate {args.view_derate}: expected EARLY,LATE")
    args.view_derate = f"{early} {late}"
    cell_libs = corner_files(args.cell_lib, "--cell-lib")
    view_libs = corner_files(args.view_lib, "--view-lib")
    top_spefs = corner_files(args.top_spef, "--top-spef")
    block_spefs = corner_files(args.block_spef, "--block-spef")
    modes = {mode: files[0] for mode, files in corner_files(args.mode, "--mode").items()}
    checks = {corner: kinds[0] for corner, kinds in corner_files(args.check, "--check").items()}
    if any(kind not in ("setup", "hold") for kind in checks.values()):
        parser.error("--check takes setup or hold")
    inputs = [args.top_netlist, args.block_netlist, *args.macro_lib, *modes.values()]
    for corner in checks:
        for table, option in ((cell_libs, "cell-lib"), (view_libs, "view-lib"), (top_spefs, "top-spef"),
                              (block_spefs, "block-spef")):
            if corner not in table:
                parser.error(f"no --{option} for the corner {corner}")
            inputs += table[corner]
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        print(f"compare: FAIL missing inputs: {' '.join(absent)}")
        return 1
    os.makedirs(args.work, exist_ok=True)

    try:
        # Wrap the view in the top's ports
        wrapper = os.path.join(args.work, f"{args.top}_wrapper.v")
        ports = read_ports(args.top_netlist, args.top)
        write_wrapper(ports, args.top, "view_wrapper", wrapper)
        print(f"compare: wrapper of {args.top} with {len(ports)} ports in {wrapper}", flush=True)

        # Time every mode at every corner, flat and by the view
        sessions = []
        for mode, sdc in modes.items():
            for corner in checks:
                common = {"COMPARE_SDC": os.path.abspath(sdc), "COMPARE_CORE_CLOCK": args.core_clock}
                sessions.append((f"flat_{mode}_{corner}", dict(common, COMPARE_KIND="flat",
                    COMPARE_TABLE=os.path.join(args.work, f"flat_{mode}_{corner}.txt"),
                    COMPARE_LIBS=" ".join(cell_libs[corner] + args.macro_lib),
                    COMPARE_NETLISTS=f"{args.block_netlist} {args.top_netlist}", COMPARE_TOP=args.top,
                    COMPARE_BLOCK=args.block, COMPARE_BLOCK_COPIES=str(args.copies),
                    COMPARE_TOP_SPEF=top_spefs[corner][0], COMPARE_BLOCK_SPEF=block_spefs[corner][0],
                    COMPARE_CROSSING_BOUND=args.crossing_bound, COMPARE_BLOCK_MACROS=" ".join(args.block_macro))))
                sessions.append((f"view_{mode}_{corner}", dict(common, COMPARE_KIND="view",
                    COMPARE_TABLE=os.path.join(args.work, f"view_{mode}_{corner}.txt"),
                    COMPARE_LIBS=" ".join(cell_libs[corner] + args.macro_lib + view_libs[corner]),
                    COMPARE_NETLISTS=wrapper, COMPARE_TOP="view_wrapper", COMPARE_BLOCK=args.top,
                    COMPARE_BLOCK_COPIES="1", COMPARE_VIEW_DERATE=args.view_derate)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            warnings = dict(zip([label for label, _ in sessions],
                                pool.map(lambda session: run_session(args, *session), sessions)))

        # Hold the flat sessions to constraints that match, and note the view's misses
        passed = True
        for label, lines in warnings.items():
            if lines and label.startswith("flat"):
                print(f"compare: FAIL {label}: {len(lines)} constraints match nothing, e.g. {lines[0]}")
                passed = False
            elif lines:
                print(f"compare: note {label}: {len(lines)} constraints match nothing in the wrapper, "
                      f"e.g. {lines[0]}")

        # Compare port by port
        tables = {}
        for mode in modes:
            for corner, check in checks.items():
                flat = read_table(os.path.join(args.work, f"flat_{mode}_{corner}.txt"))
                view = read_table(os.path.join(args.work, f"view_{mode}_{corner}.txt"))
                tables[(mode, corner)] = flat
                results = compare(flat, view, mode, check, args)
                with open(os.path.join(args.work, f"compare_{mode}_{corner}.txt"), "w") as handle:
                    handle.write("# port direction flat_ps view_ps view_minus_flat_ps\n")
                    handle.writelines(f"{name} {direction} {one:.2f} {other:.2f} {difference:+.2f}\n"
                                      for name, direction, one, other, difference in results[0])
                passed = report(f"{mode} {corner} {check}", *results, args) and passed

        if args.self_test:
            passed = self_test(args, modes, checks, cell_libs, view_libs, wrapper, tables) and passed
    except Unreadable as error:
        print(f"compare: FAIL {error}")
        return 1
    print(f"compare: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def self_test(args, modes, checks, cell_libs, view_libs, wrapper, tables):
    # Damage copies of the view and time them against the same flat tables
    mode = next(iter(modes))
    setup_corner = next((corner for corner, check in checks.items() if check == "setup"), None)
    hold_corner = next((corner for corner, check in checks.items() if check == "hold"), None)
    cases = []
    if setup_corner:
        cases += [(setup_corner, "xp_rx_valid", "xp_rx_clk", ("setup_rising",), ("rise_constraint", "fall_constraint"),
                   60.0, "every setup constraint of xp_rx_valid +60 ps"),
                  (setup_corner, "xp_tx_valid", None, (), ("cell_rise", "cell_fall"), 60.0,
                   "every delay table of xp_tx_valid +60 ps"),
                  (setup_corner, "xp_tx_tail", None, (), (), None, "every arc of xp_tx_tail dropped")]
    if hold_corner:
        cases.append((hold_corner, "nic_inj_valid", "core_clk", ("hold_rising",), ("rise_constraint", "fall_constraint"),
                      60.0, "every hold constraint of nic_inj_valid +60 ps"))
    damaged = os.path.join(args.work, "damaged")
    os.makedirs(damaged, exist_ok=True)
    missed = 0
    for index, (corner, pin, related, types, kinds, delta, text) in enumerate(cases):
        source = view_libs[corner][0]
        target = os.path.join(damaged, f"{index}_{os.path.basename(source)}")
        changed = edit_lib(source, target, pin, related, types, kinds, delta)
        label = f"self_test_{index}"
        run_session(args, label, {"COMPARE_KIND": "view", "COMPARE_SDC": os.path.abspath(modes[mode]),
                                  "COMPARE_TABLE": os.path.join(damaged, f"{label}.txt"),
                                  "COMPARE_LIBS": " ".join(cell_libs[corner] + args.macro_lib + [target]),
                                  "COMPARE_NETLISTS": wrapper, "COMPARE_TOP": "view_wrapper",
                                  "COMPARE_BLOCK": args.top, "COMPARE_BLOCK_COPIES": "1",
                                  "COMPARE_CORE_CLOCK": args.core_clock, "COMPARE_VIEW_DERATE": args.view_derate})
        view = read_table(os.path.join(damaged, f"{label}.txt"))
        compared, beyond, missing = compare(tables[(mode, corner)], view, mode, checks[corner], args, quiet=True)
        caught = pin in missing or any(entry[0] == pin for entry in beyond)
        found = next((entry for entry in compared if entry[0] == pin), None)
        shown = f"difference {found[4]:+.1f} ps" if found else "no slack in the view"
        print(f"compare: self-test bad input '{text}' ({changed} tables, {mode} {corner}): {shown}, "
              f"{'caught' if caught else 'MISSED'}", flush=True)
        missed += not caught
    print(f"compare: self-test {'PASS' if not missed else 'FAIL'}")
    return not missed


if __name__ == "__main__":
    sys.exit(main())
