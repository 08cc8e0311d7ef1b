#!/usr/bin/env python3
# Hand-off LEF, Liberty and constraints read back in the timer

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from netlist_ports import Unreadable, bits, read_ports, write_wrapper

HERE = os.path.dirname(os.path.abspath(__file__))


def corner_files(entries, option):
    # Split CORNER=FILES entries into a dictionary of lists
    found = {}
    for entry in entries:
        corner, separator, files = entry.partition("=")
        if not separator or not files.split():
            raise SystemExit(f"readback: {option} {entry}: expected CORNER=FILES")
        found.setdefault(corner, []).extend(files.split())
    return found


def write_port_list(netlist, module, path, wrapper=None):
    ports = read_ports(netlist, module)
    listed = list(bits(ports))
    with open(path, "w") as handle:
        handle.writelines(f"{name} {direction}\n" for name, direction in listed)
    if wrapper:
        write_wrapper(ports, module, "view_wrapper", wrapper)
    print(f"readback: {module} netlist has {len(ports)} ports, {len(listed)} bits", flush=True)


def run_session(args, label, variables):
    # Run one timer session, and judge its exit, its last line and its warnings
    log = os.path.join(args.work, f"{label}.log")
    environment = dict(os.environ, READBACK_LABEL=label, **variables)
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.run) + [os.path.join(HERE, "readback.tcl")],
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    unmatched = [line for line in lines if re.search(args.unmatched, line)]
    for line in lines:
        if line.startswith("readback:") and ("FAIL" in line or "note" in line):
            print(f"  {line}")
    passed = status == 0 and f"readback: {label}: PASS" in lines and not unmatched
    for line in unmatched[:5]:
        print(f"  readback: {label}: object that matches nothing: {line}")
    if status and not any("FAIL" in line for line in lines):
        print(f"  readback: {label}: session ended with {status}: {lines[-1] if lines else 'no output'}")
    print(f"readback: {label}: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s, {log})", flush=True)
    return passed


def sessions(args, files):
    # List every session: level sessions per corner and constraints, and the view of the top
    cell_libs = files["cell_libs"]
    planned = []
    for corner, block_libs in sorted(files["block_libs"].items()):
        if corner not in cell_libs:
            raise SystemExit(f"readback: no cell Liberty of the corner {corner}")
        for sdc in files["block_sdcs"]:
            planned.append((f"{args.block}_{corner}_{os.path.basename(sdc)[:-4]}", {
                "READBACK_LEFS": " ".join(args.lef + args.block_macro_lef),
                "READBACK_LIBS": " ".join(cell_libs[corner] + args.block_macro_lib),
                "READBACK_NETLIST": args.block_netlist, "READBACK_TOP": args.block,
                "READBACK_PORTS": "", "READBACK_SDC": sdc,
                "READBACK_HARDENED": " ".join(args.block_macro)}))
        for sdc in files["top_sdcs"]:
            planned.append((f"{args.top}_{corner}_{os.path.basename(sdc)[:-4]}", {
                "READBACK_LEFS": " ".join(args.lef + args.top_macro_lef + [files["block_lef"]]),
                "READBACK_LIBS": " ".join(cell_libs[corner] + args.top_macro_lib + block_libs),
                "READBACK_NETLIST": args.top_netlist, "READBACK_TOP": args.top,
                "READBACK_PORTS": f"{args.block} {files['block_ports']}", "READBACK_SDC": sdc,
                "READBACK_HARDENED": " ".join(args.top_macro + [args.block])}))
    planned.append((f"{args.top}_view", {
        "READBACK_LEFS": " ".join(args.lef[:1] + [files["top_lef"]]),
        "READBACK_LIBS": " ".join(files["top_libs"]),
        "READBACK_NETLIST": files["wrapper"], "READBACK_TOP": "view_wrapper",
        "READBACK_PORTS": f"{args.top} {files['top_ports']}", "READBACK_SDC": "",
        "READBACK_HARDENED": args.top}))
    return planned


def damage_lef(source, target, macro, change):
    # Drop the first signal pin of the macro, or make its ground a signal
    with open(source) as handle:
        lines = handle.readlines()
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and change == "pin" and words[:1] == ["PIN"] and words[1] not in ("VDD", "VSS"):
            end = next(stop for stop in range(index, len(lines)) if lines[stop].split() == ["END", words[1]])
            del lines[index:end + 1]
            name = words[1]
            break
        elif inside and change == "ground" and words[:2] == ["PIN", "VSS"]:
            stop = next(stop for stop in range(index, len(lines)) if lines[stop].split()[:1] == ["USE"])
            lines[stop] = lines[stop].replace("GROUND", "SIGNAL")
            name = "VSS"
            break
    else:
        raise Unreadable(f"{source}: nothing to damage in {macro}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return name


def damage_lib(source, target):
    # Drop the first output pin group of the cell
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match and "direction : output" in lines[index + 1]:
            depth = 0
            for stop in range(index, len(lines)):
                depth += lines[stop].count("{") - lines[stop].count("}")
                if depth == 0:
                    break
            del lines[index:stop + 1]
            with open(target, "w") as handle:
                handle.writelines(lines)
            return match.group(1)
    raise Unreadable(f"{source}: no output pin")


def damage_sdc(source, target, change):
    with open(source) as handle:
        text = handle.read()
    if change == "name":
        # Misspell the port that the case analysis holds, which only the
        # warnings of unmatched objects show
        damaged, count = re.subn(r"set_case_analysis 0 \[get_ports scan_en\]",
                                 "set_case_analysis 0 [get_ports scan_enable]", text, count=1)
        what = "scan_en misspelt in its case analysis"
    else:
        # Drop the output delays of the ejection port
        damaged, count = re.subn(r"^set_output_delay .*\$eject_outputs\n", "", text, flags=re.M)
        what = "no output delay on the ejection port"
    if not count:
        raise Unreadable(f"{source}: nothing to damage for '{what}'")
    with open(target, "w") as handle:
        handle.write(damaged)
    return what


def self_test(args, files, planned):
    # Rerun one session on each damaged input, which must fail
    top_sdc = next(label_vars for label_vars in planned if label_vars[0].startswith(f"{args.top}_")
                   and label_vars[0] != f"{args.top}_view")
    view = planned[-1]
    cases = []
    damaged = os.path.join(args.work, "damaged")
    os.makedirs(damaged, exist_ok=True)

    lef = os.path.join(damaged, os.path.basename(files["block_lef"]))
    name = damage_lef(files["block_lef"], lef, args.block, "pin")
    variables = dict(top_sdc[1], READBACK_LEFS=top_sdc[1]["READBACK_LEFS"].replace(files["block_lef"], lef))
    cases.append((f"{args.block} LEF without pin {name}", variables))

    lef = os.path.join(damaged, os.path.basename(files["top_lef"]))
    name = damage_lef(files["top_lef"], lef, args.top, "pin")
    cases.append((f"{args.top} LEF without pin {name}",
                  dict(view[1], READBACK_LEFS=view[1]["READBACK_LEFS"].replace(files["top_lef"], lef))))

    lef = os.path.join(damaged, "ground_" + os.path.basename(files["top_lef"]))
    damage_lef(files["top_lef"], lef, args.top, "ground")
    cases.append((f"{args.top} LEF with VSS as a signal",
                  dict(view[1], READBACK_LEFS=view[1]["READBACK_LEFS"].replace(files["top_lef"], lef))))

    source = files["top_libs"][0]
    lib = os.path.join(damaged, os.path.basename(source))
    name = damage_lib(source, lib)
    cases.append((f"{os.path.basename(source)} without pin {name}",
                  dict(view[1], READBACK_LIBS=view[1]["READBACK_LIBS"].replace(source, lib))))

    for change in ("name", "delay"):
        sdc = os.path.join(damaged, f"{change}_{os.path.basename(args.top_sdc[0])}")
        what = damage_sdc(args.top_sdc[0], sdc, change)
        cases.append((f"{os.path.basename(args.top_sdc[0])} with {what}", dict(top_sdc[1], READBACK_SDC=sdc)))

    missed = 0
    for index, (text, variables) in enumerate(cases):
        caught = not run_session(args, f"self_test_{index}", variables)
        print(f"readback: self-test bad input '{text}': {'caught' if caught else 'MISSED'}", flush=True)
        missed += not caught
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views and constraints back in the timer")
    parser.add_argument("--run", required=True, help="command line of the timer, without the script")
    parser.add_argument("--unmatched", required=True, help="regular expression of warnings for unmatched objects")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cell-lib", action="append", required=True, help="CORNER=FILES of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--top-lib", action="append", required=True, help="Liberty view of the top")
    parser.add_argument("--top-sdc", action="append", required=True)
    parser.add_argument("--top-macro", action="append", default=[])
    parser.add_argument("--top-macro-lef", action="append", default=[])
    parser.add_argument("--top-macro-lib", action="append", default=[])
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-lib", action="append", required=True, help="CORNER=FILE of the block's view")
    parser.add_argument("--block-sdc", action="append", required=True)
    parser.add_argument("--block-macro", action="append", default=[])
    parser.add_argument("--block-macro-lef", action="append", default=[])
    parser.add_argument("--block-macro-lib", action="append", default=[])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    inputs = [*args.lef, args.top_netlist, args.top_lef, *args.top_lib, *args.top_sdc, *args.top_macro_lef,
              *args.top_macro_lib, args.block_netlist, args.block_lef, *args.block_sdc, *args.block_macro_lef,
              *args.block_macro_lib]
    files = {"cell_libs": corner_files(args.cell_lib, "--cell-lib"),
             "block_libs": corner_files(args.block_lib, "--block-lib"),
             "top_libs": args.top_lib, "top_sdcs": args.top_sdc, "block_sdcs": args.block_sdc,
             "top_lef": args.top_lef, "block_lef": args.block_lef,
             "top_ports": os.path.join(args.work, f"{args.top}_ports.txt"),
             "block_ports": os.path.join(args.work, f"{args.block}_ports.txt"),
             "wrapper": os.path.join(args.work, f"{args.top}_wrapper.v")}
    inputs += [path for paths in list(files["cell_libs"].values()) + list(files["block_libs"].values())
               for path in paths]
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        print(f"readback: FAIL missing inputs: {' '.join(absent)}")
        return 1

    try:
        write_port_list(args.top_netlist, args.top, files["top_ports"], files["wrapper"])
        write_port_list(args.block_netlist, args.block, files["block_ports"])
        planned = sessions(args, files)
        print(f"readback: {len(planned)} sessions", flush=True)
        results = [run_session(args, label, variables) for label, variables in planned]
        passed = all(results)
        print(f"readback: {sum(results)} of {len(results)} sessions passed")
        print(f"readback: {'PASS' if passed else 'FAIL'}")
        if args.self_test:
            tested = self_test(args, files, planned)
            print(f"readback: self-test {'PASS' if tested else 'FAIL'}")
            passed = passed and tested
    except (Unreadable, OSError) as error:
        print(f"readback: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
