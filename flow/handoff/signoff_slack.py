#!/usr/bin/env python3
# Hand-off slack by capture clock against sign-off's timing

import argparse
import os
import re
import sys

CHECKS = (("setup", "max", "setup.rpt"), ("hold", "min", "hold.rpt"))

# Lines of a sign-off path report
WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\] .*")
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: (\(.*\)))?")
NOTE = re.compile(r"\s+(\(.*\))")
GROUP = re.compile(r"Path Group: (\S.*)")
TYPE = re.compile(r"Path Type: (\S+)")
HEADER = re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")
RULE = re.compile(r"-+")
SLACK = re.compile(r"\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")
ROW = re.compile(r"\s*(?:-?\d+(?:\.\d+)?\s+)+\S.*")

# What a start or end point is, and the clock that captures at an end
NOTES = [re.compile(pattern) for pattern in (
    r"\((?:rising|falling) edge-triggered flip-flop clocked by (\S+)\)",
    r"\((?:positive|negative) level-sensitive latch clocked by (\S+)\)",
    r"\((?:rising|falling) clock gating-check end-point clocked by (\S+)\)",
    r"\((?:recovery|removal) check against (?:rising|falling)-edge clock (\S+)\)",
    r"\((?:input|output) port clocked by (\S+)\)",
    r"\((?:input|output) port\)()",
    r"\(internal path (?:startpoint|endpoint)\)()")]

HANDOFF_HEADER = ["clock", "setup_wns", "failing", "setup_tns", "hold_wns", "failing", "hold_tns"]


class Unreadable(Exception):
    pass


def read_handoff(path):
    # Read the table of slack by capture clock from a hand-off report
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "Slack by capture clock (ps)" not in lines:
        raise Unreadable(f"{path}: no table of slack by capture clock")
    start = lines.index("Slack by capture clock (ps)") + 1
    if start >= len(lines) or lines[start].split() != HANDOFF_HEADER:
        raise Unreadable(f"{path}: the slack table has no header")
    slacks = {}
    for line in lines[start + 1:]:
        words = line.split()
        if not words:
            break
        if words[1:] == ["no", "paths"]:
            slacks[words[0]] = {"setup": None, "hold": None}
            continue
        try:
            if len(words) != 7:
                raise ValueError
            int(words[2]), float(words[3]), int(words[5]), float(words[6])
            slacks[words[0]] = {check: None if word == "-" else float(word)
                                for check, word in (("setup", words[1]), ("hold", words[4]))}
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}'")
    if not slacks:
        raise Unreadable(f"{path}: the slack table is empty")
    return slacks


def capture_clock(path, number, note):
    # Take the capture clock from the note on an endpoint
    for pattern in NOTES:
        match = pattern.fullmatch(note)
        if match:
            return match.group(1) or None
    raise Unreadable(f"{path}:{number}: unknown kind of point {note}")


def parse_paths(lines, source, path_type, scale):
    # Read every path of a path report: group, capture clock and slack in ps
    paths = []
    current = None
    last_point = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or WARNING.fullmatch(line):
            continue
        point = POINT.fullmatch(line)
        note = NOTE.fullmatch(line)
        if point:
            if point.group(1) == "Startpoint":
                if current:
                    raise Unreadable(f"{source}:{number}: the path before has no slack")
                current = {"line": number}
            elif not current or "end" in current:
                raise Unreadable(f"{source}:{number}: an endpoint without its startpoint")
            last_point = "start" if point.group(1) == "Startpoint" else "end"
            current[last_point] = point.group(2)
            if point.group(3):
                current[last_point + "_note"] = point.group(3)
            continue
        if not current:
            raise Unreadable(f"{source}:{number}: cannot read '{line.strip()}' outside a path")
        if note and last_point and last_point + "_note" not in current:
            current[last_point + "_note"] = note.group(1)
        elif GROUP.fullmatch(line):
            current["group"] = GROUP.fullmatch(line).group(1)
            last_point = None
        elif TYPE.fullmatch(line):
            current["type"] = TYPE.fullmatch(line).group(1)
            last_point = None
        elif SLACK.fullmatch(line):
            missing = [key for key in ("end", "group", "type") if key not in current]
            if missing:
                raise Unreadable(f"{source}:{current['line']}: the path has no {' or '.join(missing)}")
            if current["type"] != path_type:
                raise Unreadable(f"{source}:{current['line']}: a {current['type']} path among {path_type} paths")
            current["clock"] = capture_clock(source, current["line"],
                                             current.get("end_note", "(internal path endpoint)"))
            current["slack"] = float(SLACK.fullmatch(line).group(1)) * scale
            paths.append(current)
            current = None
            last_point = None
        elif HEADER.fullmatch(line) or RULE.fullmatch(line) or ROW.fullmatch(line):
            last_point = None
        else:
            raise Unreadable(f"{source}:{number}: cannot read '{line.strip()}'")
    if current:
        raise Unreadable(f"{source}: the last path has no slack")
    if not paths:
        raise Unreadable(f"{source}: no paths")
    return paths


def read_paths(path, path_type):
    # Read a sign-off report, whose times are in ns
    with open(path) as handle:
        return parse_paths(handle.read().splitlines(), path, path_type, 1000.0)


def handoff_worst_paths(path):
    # Read the worst path of each group from a hand-off report, in ps
    with open(path) as handle:
        lines = handle.read().splitlines()
    titles = ["Worst setup path of each group", "Worst hold path of each group"]
    if not all(title in lines for title in titles):
        raise Unreadable(f"{path}: no worst paths of each group")
    setup, hold = lines.index(titles[0]), lines.index(titles[1])
    worst = {}
    for check, path_type, section in (("setup", "max", lines[setup + 1:hold]), ("hold", "min", lines[hold + 1:])):
        worst[check] = {}
        for entry in parse_paths(section, f"{path} ({check} paths)", path_type, 1.0):
            if entry["clock"] and entry["slack"] < worst[check].get(entry["clock"], {"slack": float("inf")})["slack"]:
                worst[check][entry["clock"]] = entry
    return worst


def read_worst(path):
    # Read the worst setup and hold slack of the whole level from sta.tsv
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].split("\t")[0] != "end":
        raise Unreadable(f"{path}: the table does not end")
    worst = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not re.fullmatch(r"[a-z_]+", fields[0]):
            raise Unreadable(f"{path}:{number}: cannot read '{line[:80]}'")
        if fields[0] != "worst":
            continue
        if len(fields) != 3 or fields[1] not in ("max", "min") or fields[1] in worst:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        try:
            worst[fields[1]] = float(fields[2]) * 1000.0
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"{path}: no worst setup and hold slack")
    return worst


def signoff_slacks(path, path_type, worst):
    # Worst path of every capture clock in a sign-off report, which lists the
    # worst paths of each group only. A group named by a clock holds that
    # clock's paths, worst first. The other groups (path delay, asynchronous)
    # are cut off too, so a clock's figure is certain only where it is no
    # greater than the last slack that each of them lists.
    paths = read_paths(path, path_type)
    groups = {}
    for entry in paths:
        groups.setdefault(entry["group"], []).append(entry)
    floors = {}
    for group, entries in groups.items():
        clocks = {entry["clock"] for entry in entries}
        if group in clocks and clocks != {group}:
            raise Unreadable(f"{path}: group {group} holds paths of other capture clocks")
        if group not in clocks:
            floors[group] = max(entry["slack"] for entry in entries)
    found = {}
    for entry in paths:
        if entry["clock"] and entry["slack"] < found.get(entry["clock"], {"slack": float("inf")})["slack"]:
            found[entry["clock"]] = entry
    for clock, entry in found.items():
        for group, floor in floors.items():
            if entry["slack"] > floor + 0.05:
                raise Unreadable(f"{path}: {clock} at {entry['slack']:.1f} ps may have a worse path in group "
                                 f"'{group}', which is listed down to {floor:.1f} ps only")
    listed = min(entry["slack"] for entry in paths)
    if abs(listed - worst) > 0.1:
        raise Unreadable(f"{path}: worst listed slack {listed:.1f} ps, but sta.tsv gives {worst:.1f} ps")
    return found


def compare(handoff, signoff, bound):
    # Compare every clock and check that either side times
    rows = []
    for clock in sorted(set(handoff) | set(signoff["setup"]) | set(signoff["hold"])):
        for check in ("setup", "hold"):
            ours = handoff.get(clock, {}).get(check)
            theirs = signoff[check][clock]["slack"] if clock in signoff[check] else None
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                rows.append((clock, check, ours, theirs, None, "missing"))
                continue
            difference = ours - theirs
            rows.append((clock, check, ours, theirs, difference, "beyond" if abs(difference) > bound else "ok"))
    return rows


def timing_files(report, run, mode, corner):
    # Name the inputs of one comparison
    timing = os.path.join(run, "timing", mode, corner)
    files = {"report": report, "tsv": os.path.join(timing, "sta.tsv")}
    files.update({check: os.path.join(timing, name) for check, _, name in CHECKS})
    absent = [path for path in files.values() if not os.path.isfile(path)]
    if absent:
        raise Unreadable(f"missing {' '.join(absent)}")
    return files


def compare_files(files, bound):
    # Compare one hand-off report with sign-off's timing of its mode and corner
    handoff = read_handoff(files["report"])
    worst = read_worst(files["tsv"])
    signoff = {check: signoff_slacks(files[check], path_type, worst[path_type]) for check, path_type, _ in CHECKS}
    return compare(handoff, signoff, bound), signoff


def explain(files, signoff, clock, check):
    # Name the worst path of the clock on both sides
    ours = handoff_worst_paths(files["report"])[check].get(clock)
    theirs = signoff[check].get(clock)
    shown = [f"{entry['start']} to {entry['end']}" if entry else "none in its own group" for entry in (ours, theirs)]
    return f"worst {check} path in the hand-off {shown[0]}, in sign-off {shown[1]}"


def damage(source, target, change, shift):
    # Write a damaged copy of one input
    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)
    if change == "shift":
        start = lines.index("Slack by capture clock (ps)\n") + 2
        words = lines[start].split()
        lines[start] = lines[start].replace(words[1], f"{float(words[1]) + shift:.1f}", 1)
    elif change == "table":
        lines = [line for line in lines if not line.startswith("Slack by capture clock")]
    elif change == "type":
        index = next(index for index, line in enumerate(lines) if line.startswith("Path Type:"))
        lines[index] = lines[index].rstrip("\n") + " (unknown)\n"
    elif change == "group":
        # Drop every path of the first group that is named after a clock
        starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")] + [len(lines)]
        blocks = [lines[first:last] for first, last in zip(starts, starts[1:])]
        named = [line for block in blocks for line in block if line.startswith("Path Group:")
                 and re.search(r"(by|clock) " + re.escape(line.split(":", 1)[1].strip()) + r"\)", "".join(block))]
        lines = lines[:starts[0]] + [line for block in blocks if named[0] not in block for line in block]
    elif change == "end":
        lines = lines[:-1]
    with open(target, "w") as handle:
        handle.writelines(lines)


def failures(files, bound):
    # Failing rows of one comparison, or the reason that it cannot be made
    try:
        rows, _ = compare_files(files, bound)
    except Unreadable as error:
        return {str(error)}
    return {f"{clock} {check} {verdict} at {'-' if difference is None else f'{difference:+.1f}'} ps"
            for clock, check, _, _, difference, verdict in rows if verdict != "ok"}


def self_test(args, label, files):
    # Rerun one comparison on damaged copies. Each must fail in a way that
    # the undamaged inputs do not.
    damaged = os.path.join(args.work, "damaged")
    os.makedirs(damaged, exist_ok=True)
    shift = 5 * args.bound
    cases = [("report", "shift", f"hand-off report with its first clock's setup slack {shift:g} ps better"),
             ("report", "table", "hand-off report without its slack table"),
             ("setup", "type", "sign-off setup.rpt with a path type it cannot read"),
             ("hold", "group", "sign-off hold.rpt without its first clock's paths"),
             ("tsv", "end", "sign-off sta.tsv without its last line")]
    known = failures(files, args.bound)
    missed = 0
    for index, (key, change, text) in enumerate(cases):
        target = os.path.join(damaged, f"{index}_{os.path.basename(files[key])}")
        try:
            damage(files[key], target, change, shift)
        except (IndexError, StopIteration, ValueError):
            print(f"signoff_slack: self-test cannot write the bad input '{text}'")
            missed += 1
            continue
        found = sorted(failures(dict(files, **{key: target}), args.bound) - known)
        reason = found[0].replace(damaged + "/", "") if found else "no new failure"
        print(f"signoff_slack: self-test bad input '{text}' ({label}): {'caught' if found else 'MISSED'}, {reason}",
              flush=True)
        missed += not found
    print(f"signoff_slack: self-test {'PASS' if not missed else 'FAIL'}")
    return not missed


def pairs(entries, option):
    # Split NAME=VALUE options into a dictionary
    found = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator or not value:
            raise SystemExit(f"signoff_slack: {option} {entry}: expected NAME=VALUE")
        found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off slack of every capture clock with sign-off's")
    parser.add_argument("--reports", action="append", required=True, help="LEVEL=folder of the hand-off reports")
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=folder of the level's sign-off run")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="hand-off corner=sign-off corner")
    parser.add_argument("--bound", type=float, required=True, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    reports = pairs(args.reports, "--reports")
    runs = pairs(args.signoff, "--signoff")
    corners = pairs(args.corner, "--corner")
    if set(reports) != set(runs):
        parser.error("--reports and --signoff must name the same levels")
    os.makedirs(args.work, exist_ok=True)

    # Compare every level, mode and corner, and keep the whole table
    passed = True
    first = None
    table = os.path.join(args.work, "signoff_slack.txt")
    with open(table, "w") as handle:
        handle.write("# level mode corner clock check handoff_ps signoff_ps difference_ps verdict\n")
        for level in reports:
            for mode in args.mode:
                for corner, signoff_corner in corners.items():
                    label = f"{level} {mode} {corner}"
                    try:
                        files = timing_files(os.path.join(reports[level], f"{mode}_{corner}.rpt"), runs[level],
                                             mode, signoff_corner)
                        first = first or (label, files)
                        rows, signoff = compare_files(files, args.bound)
                        for clock, check, ours, theirs, difference, verdict in rows:
                            shown = ["-" if value is None else f"{value:.1f}" for value in (ours, theirs)]
                            handle.write(f"{level} {mode} {corner} {clock} {check} {shown[0]} {shown[1]} "
                                         f"{'-' if difference is None else f'{difference:+.1f}'} {verdict}\n")
                            if verdict != "ok":
                                print(f"signoff_slack: {label}: {clock} {check} hand-off {shown[0]} ps, sign-off "
                                      f"{shown[1]} ps, {verdict}: {explain(files, signoff, clock, check)}")
                    except Unreadable as error:
                        print(f"signoff_slack: FAIL {label}: {error}", flush=True)
                        passed = False
                        continue
                    spread = [row[4] for row in rows if row[4] is not None]
                    failed = sum(row[5] != "ok" for row in rows)
                    span = f"{min(spread):+.1f} to {max(spread):+.1f} ps" if spread else "nothing compared"
                    print(f"signoff_slack: SUMMARY {label} against {signoff_corner}: {len(rows)} clock checks, "
                          f"hand-off minus sign-off {span}, {failed} beyond {args.bound:g} ps or missing: "
                          f"{'PASS' if not failed else 'FAIL'}", flush=True)
                    passed = passed and not failed
    print(f"signoff_slack: every clock in {table}")

    if args.self_test:
        if not first:
            print("signoff_slack: self-test FAIL, no comparison to damage")
            return 1
        passed = self_test(args, *first) and passed
    print(f"signoff_slack: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
