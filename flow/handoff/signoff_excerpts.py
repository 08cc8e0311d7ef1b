#!/usr/bin/env python3
"""Sign-off excerpts"""

import argparse
import json
import os
import sys
import textwrap

LEVELS = ["rtr_port", "pornic_rtr"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]


def load(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit("signoff-excerpts: FAIL cannot read %s: %s" % (path, error))


def check_lines(report):
    lines = []
    for name, check in report["checks"].items():
        status = check["status"].upper()
        label = {"PASS": "PASS", "FAIL": "FAIL", "NA": "N/A", "N/A": "N/A"}.get(status, status)
        items = check.get("items", [])
        if label == "N/A":
            text = items[0]["text"] if items else ""
        else:
            passed = sum(1 for item in items if item["status"] == "pass")
            text = "%d of %d items passed" % (passed, len(items))
        lines.append("   %-5s %-12s %s" % (label, name, text))
    return lines


def slack_table(figures, level):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get("setup_slack_%s_%s_ns" % (mode, corner))
            hold = figures.get("hold_slack_%s_%s_ns" % (mode, corner))
            if setup is None or hold is None:
                raise SystemExit("signoff-excerpts: FAIL %s has no slack of %s %s" % (level, mode, corner))
            rows.append("%-8s %-6s %+8.1f ps  %+7.1f ps" % (mode, corner, setup * 1000, hold * 1000))
    rule = "======== ====== ============ ==========="
    return [rule, "Mode     Corner Setup slack  Hold slack", rule] + rows + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--run", required=True, help="name of the run that the excerpts come from")
    parser.add_argument("--out", default="runs/signoff-excerpts.rst")
    args = parser.parse_args()

    text = ["Sign-off excerpts", "=================", "",
            "Short excerpts of the whole sign-off run of each level under the release",
            "bars, from run %s. ``flow/handoff/signoff_excerpts.py`` writes this" % args.run,
            "file from the runs' ``report.json``. The full reports are written to",
            "``build/signoff/NAME`` by ``signoff run signoff/NAME.toml``.", ""]
    for level in LEVELS:
        report = load(args.signoff, level)
        figures = report.get("figures", {})
        title = "%s (run %s)" % (level, args.run)
        text += [title, "-" * len(title), "", ".. code-block:: text", ""]
        text += check_lines(report)
        text += ["   SIGNOFF %s %s" % (report["verdict"].upper(), level), ""]
        text += slack_table(figures, level)
        text += [""] + textwrap.wrap(
                 "Other figures: %s synthesized cells, %s placed cells, cell area %.1f um2, "
                 "power %.1f mW on the workload at SS, IR drop %.2f%% (%.1f mV), %d router and %d DRC "
                 "faults, line and branch coverage %.0f%% and %.0f%%, mutants %.1f%% (control %.0f%%)." % (
                     format(int(figures["synth_cells"]), ","), format(int(figures["placed_cells"]), ","),
                     figures["cell_area_um2"], figures["power_mw"], figures["ir_drop_pct"],
                     figures["ir_drop_mv"], figures["router_violations"], figures["drc_violations"],
                     figures["lines_percent"], figures["branches_percent"], figures["mutants_percent"],
                     figures["control_mutants_percent"]), 76) + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("signoff-excerpts: wrote %s from run %s" % (args.out, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
