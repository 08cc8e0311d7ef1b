#!/usr/bin/env python3
# Top timing on the partition's views against flat timing at the partition pins

import argparse
import concurrent.futures
import os
import re
import shlex
import statistics
import subprocess
import sys
import time

from compare_view import corner_files, edit_lib
from netlist_ports import Unreadable

HERE = os.path.dirname(os.path.abspath(__file__))


def run_session(args, label, variables):
    # Run one timer session, which must end with its pin table
    log = os.path.join(args.work, f"{label}.log")
    started = time.time()
    print(f"gap: {label} started", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.call(shlex.split(args.run) + [os.path.join(HERE, "partition_gap.tcl")],
                                     env=dict(os.environ, **variables), stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{label} stopped after {args.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    unmatched = [line for line in lines if re.search(args.unmatched, line)]
    summary = [line for line in lines if line.startswith("gap:")]
    if status or not summary or " pins in " not in summary[-1]:
        raise Unreadable(f"{label} failed ({status}): {lines[-1] if lines else 'no output'}, see {log}")
    print(f"gap: {label} done in {time.time() - started:.0f} s: {summary[-1][len('gap: '):]}", flush=True)
    return unmatched


def read_table(path, check):
    pins = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if (len(lines) < 3 or len(lines[0].split()) < 4 or lines[0].split()[3] != check
            or not lines[1].startswith("# pin direction clock value slack_ps kind startpoint endpoint")):
        raise Unreadable(f"{path}: no pin table of {check}")
    for line in lines[2:]:
        words = line.split()
        if (len(words) != 8 or words[1] not in ("input", "output", "bidirect") or words[2] not in ("0", "1")
                or words[3] not in ("0", "1", "X", "-")
                or words[5] not in ("-", "check", "output", "bound", "gating", "clock")
                or (words[4] == "none") != (words[5] == "-")):
            raise Unreadable(f"{path}: cannot read '{line}'")
        try:
            slack = None if words[4] == "none" else float(words[4])
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}'")
        if words[0] in pins:
            raise Unreadable(f"{path}: {words[0]} listed twice")
        pins[words[0]] = {"direction": words[1], "clock": words[2] == "1", "value": words[3], "slack": slack,
                          "kind": words[5], "start": words[6], "end": words[7]}
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def grouped(names):
    # Shorten to the partition's bus names with a count over every copy
    counts = {}
    for name in names:
        base = "*/" + re.sub(r"\[\d+\]$", "[*]", name.split("/", 1)[-1])
        counts[base] = counts.get(base, 0) + 1
    return " ".join(base + (f" ({count})" if count > 1 else "") for base, count in sorted(counts.items()))


def compare(flat, top, bound):
    # Sort every pin, then compare the slacks of those that both sessions time
    left_out = {}
    missing = sorted(set(flat) ^ set(top))
    compared = []
    bounded = []
    for name in sorted(set(flat) & set(top)):
        one, other = flat[name], top[name]
        if one["direction"] != other["direction"]:
            missing.append(name)
            continue
        if one["clock"] or other["clock"]:
            if one["clock"] != other["clock"]:
                missing.append(name)
            else:
                left_out.setdefault("clock pin", []).append(name)
            continue
        if one["value"] == "-" or other["value"] == "-":
            missing.append(name)
            continue
        if one["value"] != "X" or other["value"] != "X":
            # Leave out a pin that the flat netlist holds constant, where the
            # top can only be pessimistic, but not one that only the top holds
            if one["value"] == "X" and one["slack"] is not None:
                missing.append(name)
                continue
            reason = f"held at {one['value']} (flat) and {other['value']} (top) by case analysis"
            left_out.setdefault(reason, []).append(name)
            continue
        if one["slack"] is None and other["slack"] is None:
            left_out.setdefault("no timed path in either session", []).append(name)
            continue
        if one["slack"] is None or other["slack"] is None:
            missing.append(name)
            continue
        side = "start" if one["direction"] == "input" else "end"
        entry = (name, one["direction"], other["slack"], one["slack"], other["slack"] - one["slack"],
                 one[side] == other[side])
        if "bound" in (one["kind"], other["kind"]):
            bounded.append(entry)
        else:
            compared.append(entry)
    beyond = [entry for entry in compared if entry[4] > bound]
    return left_out, compared, bounded, beyond, missing


def group_rows(compared):
    # Worst top and flat slack of each bus of each copy, and its largest gap
    rows = {}
    for name, direction, top_slack, flat_slack, gap, _ in compared:
        key = bus(name)
        row = rows.setdefault(key, {"direction": direction, "bits": 0, "top": top_slack, "flat": flat_slack,
                                    "gap": gap, "pin": name})
        row["bits"] += 1
        row["top"] = min(row["top"], top_slack)
        row["flat"] = min(row["flat"], flat_slack)
        if gap > row["gap"]:
            row["gap"], row["pin"] = gap, name
    return rows


def write_groups(path, rows):
    with open(path, "w") as handle:
        handle.write("# instance bus direction bits top_ps flat_ps worst_top_minus_worst_flat_ps largest_gap_ps pin\n")
        for key, row in sorted(rows.items()):
            instance, name = key.split("/", 1)
            handle.write(f"{instance} {name} {row['direction']} {row['bits']} {row['top']:.2f} {row['flat']:.2f} "
                         f"{row['top'] - row['flat']:+.2f} {row['gap']:+.2f} {row['pin']}\n")


def report(label, result, bound):
    # Print the left-out pins, the buses over every copy, the spread by
    # direction and one summary line
    left_out, compared, bounded, beyond, missing = result
    for reason, names in sorted(left_out.items()):
        print(f"gap: {label}: left out, {reason}: {len(names)}: {grouped(names)}")
    buses = {}
    for key, row in group_rows(compared).items():
        name = key.split("/", 1)[1]
        merged = buses.setdefault(name, dict(row, copies=0))
        merged["copies"] += 1
        merged["top"] = min(merged["top"], row["top"])
        merged["flat"] = min(merged["flat"], row["flat"])
        if row["gap"] > merged["gap"]:
            merged["gap"], merged["pin"] = row["gap"], row["pin"]
    print(f"gap: {label}: {'bus':<20} {'dir':<6} {'copies':>6} {'top_ps':>9} {'flat_ps':>9} {'largest_gap':>11}  pin")
    for name, row in sorted(buses.items(), key=lambda item: -item[1]["gap"]):
        print(f"gap: {label}: {name:<20} {row['direction']:<6} {row['copies']:>6} {row['top']:>9.1f} "
              f"{row['flat']:>9.1f} {row['gap']:>+11.1f}  {row['pin']}")
    spans = []
    for direction in ("input", "output"):
        values = sorted(entry[4] for entry in compared if entry[1] == direction)
        if not values:
            spans.append(f"no {direction}s")
            continue
        print(f"gap: {label}: {direction}s {len(values)}, top minus flat: min {values[0]:+.1f}, "
              f"median {statistics.median(values):+.1f}, max {values[-1]:+.1f} ps")
        spans.append(f"{direction}s {values[0]:+.1f} to {values[-1]:+.1f} ps")
    if compared:
        same = sum(entry[5] for entry in compared)
        print(f"gap: {label}: the worst paths of both sessions meet the same register or port of the top at "
              f"{same} of {len(compared)} pins")
    for name, direction, top_slack, flat_slack, gap, _ in sorted(bounded, key=lambda entry: -entry[4]):
        print(f"gap: {label}: under a path delay bound: {name} ({direction}) top {top_slack:.1f} "
              f"flat {flat_slack:.1f} gap {gap:+.1f} ps")
    if bounded:
        values = sorted(entry[4] for entry in bounded)
        print(f"gap: {label}: PATH BOUNDS {len(bounded)} pins whose worst path is a set_max_delay or "
              f"set_min_delay, not held to the bound: gaps {values[0]:+.1f} to {values[-1]:+.1f} ps at "
              f"{grouped(entry[0] for entry in bounded)}")
    if missing:
        print(f"gap: {label}: timed in one session only, or unclassified: {len(missing)}: {grouped(missing)}")
    if beyond:
        print(f"gap: {label}: beyond the bound: {len(beyond)}: {grouped(entry[0] for entry in beyond)}")
    largest = max(compared, key=lambda entry: entry[4], default=None)
    shown = f"largest {largest[4]:+.1f} ps at {largest[0]}" if largest else "nothing compared"
    passed = bool(compared) and not beyond and not missing
    print(f"gap: SUMMARY {label}: {len(compared)} pins compared, {', '.join(spans)}, {shown}, "
          f"{len(beyond)} beyond the bound of {bound:g} ps, {len(bounded)} under a path bound, "
          f"{len(missing)} unmeasured: {'PASS' if passed else 'FAIL'}", flush=True)
    return passed, largest


def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing on the partition's views with flat "
                                                 "timing at every partition pin")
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
    parser.add_argument("--block-lib", action="append", required=True, help="CORNER=FILE of the partition's view")
    parser.add_argument("--top-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--block-spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--check", action="append", required=True, help="CORNER=setup or CORNER=hold")
    parser.add_argument("--bound", type=float, required=True, help="largest optimistic gap, ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each timer session")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    cell_libs = corner_files(args.cell_lib, "--cell-lib")
    block_libs = corner_files(args.block_lib, "--block-lib")
    top_spefs = corner_files(args.top_spef, "--top-spef")
    block_spefs = corner_files(args.block_spef, "--block-spef")
    modes = {mode: files[0] for mode, files in corner_files(args.mode, "--mode").items()}
    checks = {corner: kinds[0] for corner, kinds in corner_files(args.check, "--check").items()}
    if any(kind not in ("setup", "hold") for kind in checks.values()):
        parser.error("--check takes setup or hold")
    inputs = [args.top_netlist, args.block_netlist, *args.macro_lib, *modes.values()]
    for corner in checks:
        for table, option in ((cell_libs, "cell-lib"), (block_libs, "block-lib"), (top_spefs, "top-spef"),
                              (block_spefs, "block-spef")):
            if corner not in table:
                parser.error(f"no --{option} for the corner {corner}")
            inputs += table[corner]
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        print(f"gap: FAIL missing inputs: {' '.join(absent)}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    try:
        # Time every mode at every corner, flat and on the partition's view
        sessions = []
        for mode, sdc in modes.items():
            for corner, check in checks.items():
                common = {"GAP_SDC": os.path.abspath(sdc), "GAP_MODE": mode, "GAP_CHECK": check,
                          "GAP_TOP": args.top, "GAP_BLOCK": args.block, "GAP_BLOCK_COPIES": str(args.copies),
                          "GAP_TOP_SPEF": top_spefs[corner][0]}
                sessions.append((f"flat_{mode}_{corner}", dict(common, GAP_KIND="flat",
                    GAP_TABLE=os.path.join(args.work, f"flat_{mode}_{corner}.txt"),
                    GAP_LIBS=" ".join(cell_libs[corner] + args.macro_lib),
                    GAP_NETLISTS=f"{args.block_netlist} {args.top_netlist}",
                    GAP_BLOCK_SPEF=block_spefs[corner][0], GAP_CORE_CLOCK=args.core_clock,
                    GAP_CROSSING_BOUND=args.crossing_bound, GAP_BLOCK_MACROS=" ".join(args.block_macro))))
                sessions.append((f"top_{mode}_{corner}", dict(common, GAP_KIND="top",
                    GAP_TABLE=os.path.join(args.work, f"top_{mode}_{corner}.txt"),
                    GAP_LIBS=" ".join(cell_libs[corner] + args.macro_lib + block_libs[corner]),
                    GAP_NETLISTS=args.top_netlist)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            warnings = dict(zip([label for label, _ in sessions],
                                pool.map(lambda session: run_session(args, *session), sessions)))

        # Hold both sessions to constraints that match
        passed = True
        for label, lines in warnings.items():
            if lines:
                print(f"gap: FAIL {label}: {len(lines)} constraints match nothing, e.g. {lines[0]}")
                passed = False

        # Compare pin by pin
        tables = {}
        largest = []
        for mode in modes:
            for corner, check in checks.items():
                flat = read_table(os.path.join(args.work, f"flat_{mode}_{corner}.txt"), check)
                top = read_table(os.path.join(args.work, f"top_{mode}_{corner}.txt"), check)
                tables[(mode, corner)] = (flat, top)
                result = compare(flat, top, args.bound)
                write_groups(os.path.join(args.work, f"gap_{mode}_{corner}.txt"), group_rows(result[1]))
                verdict, worst = report(f"{mode} {corner} {check}", result, args.bound)
                passed = verdict and passed
                if worst:
                    largest.append((worst, f"{mode} {corner} {check}"))
        if largest:
            (name, direction, top_slack, flat_slack, gap, _), label = max(largest, key=lambda item: item[0][4])
            print(f"gap: largest gap {gap:+.1f} ps at {name} ({direction}, {label}): top {top_slack:.1f}, "
                  f"flat {flat_slack:.1f} ps")

        if args.self_test:
            passed = self_test(args, modes, checks, cell_libs, block_libs, top_spefs, tables) and passed
    except Unreadable as error:
        print(f"gap: FAIL {error}")
        return 1
    print(f"gap: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


def self_test(args, modes, checks, cell_libs, block_libs, top_spefs, tables):
    # Damage copies of the partition's view, time the top on them and
    # compare with the same flat tables. Each damage makes the top's own
    # timing optimistic by more than the bound, or leaves a pin untimed. A
    # damaged pin counts as caught when it is unmeasured, or beyond the
    # bound with its gap grown by at least half the damage, so that a view
    # that fails already cannot pass the test.
    mode = next(iter(modes))
    setup_corner = next((corner for corner, check in checks.items() if check == "setup"), None)
    hold_corner = next((corner for corner, check in checks.items() if check == "hold"), None)
    delta = -(args.bound + 50.0)
    cases = []
    if setup_corner:
        cases += [(setup_corner, "xb_in_valid", "core_clk", ("setup_rising",), ("rise_constraint", "fall_constraint"),
                   delta, f"every setup constraint of xb_in_valid {delta:+g} ps"),
                  (setup_corner, "xb_out_valid", "core_clk", (), ("cell_rise", "cell_fall"), delta,
                   f"every delay table of xb_out_valid {delta:+g} ps"),
                  (setup_corner, "tx_tail", None, (), (), None, "every arc of tx_tail dropped")]
    if hold_corner:
        cases.append((hold_corner, "sa_gnt", "core_clk", ("hold_rising",), ("rise_constraint", "fall_constraint"),
                      delta, f"every hold constraint of sa_gnt {delta:+g} ps"))
    damaged = os.path.join(args.work, "damaged")
    os.makedirs(damaged, exist_ok=True)
    missed = 0
    for index, (corner, pin, related, types, kinds, change, text) in enumerate(cases):
        source = block_libs[corner][0]
        target = os.path.join(damaged, f"{index}_{os.path.basename(source)}")
        changed = edit_lib(source, target, pin, related, types, kinds, change)
        label = f"self_test_{index}"
        check = checks[corner]
        run_session(args, label, {"GAP_KIND": "top", "GAP_MODE": mode, "GAP_CHECK": check,
                                  "GAP_SDC": os.path.abspath(modes[mode]),
                                  "GAP_TABLE": os.path.join(damaged, f"{label}.txt"),
                                  "GAP_LIBS": " ".join(cell_libs[corner] + args.macro_lib + [target]),
                                  "GAP_NETLISTS": args.top_netlist, "GAP_TOP": args.top, "GAP_BLOCK": args.block,
                                  "GAP_BLOCK_COPIES": str(args.copies), "GAP_TOP_SPEF": top_spefs[corner][0]})
        top = read_table(os.path.join(damaged, f"{label}.txt"), check)
        flat, undamaged = tables[(mode, corner)]
        before = {entry[0]: entry[4] for entry in compare(flat, undamaged, args.bound)[1]}
        left_out, compared, bounded, beyond, missing = compare(flat, top, args.bound)
        flagged = set(missing) | {entry[0] for entry in beyond
                                  if entry[4] - before.get(entry[0], entry[4]) >= abs(delta) / 2}
        targets = [name for name in top if name.split("/", 1)[-1] == pin]
        caught = len(targets) == args.copies and all(name in flagged for name in targets)
        gaps = [entry[4] for entry in compared if entry[0] in targets]
        earlier = [before[name] for name in targets if name in before]
        shown = f"gaps {min(gaps):+.1f} to {max(gaps):+.1f} ps" if gaps else "no slack in the top session"
        if earlier:
            shown += f" (undamaged {min(earlier):+.1f} to {max(earlier):+.1f} ps)"
        print(f"gap: self-test bad input '{text}' ({changed} tables, {mode} {corner} {check}): {shown} at "
              f"{len(targets)} copies, {'caught' if caught else 'MISSED'}", flush=True)
        missed += not caught
    print(f"gap: self-test {'PASS' if not missed else 'FAIL'}")
    return not missed


if __name__ == "__main__":
    sys.exit(main())
