#!/usr/bin/env python3
# Cell counts of a netlist

import argparse
import re

from footprint import cell_footprints, def_masters, netlist_masters

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--label", action="append", required=True)
parser.add_argument("designs", nargs="+", help="Verilog netlists or DEF files")
args = parser.parse_args()

sizes, classes = cell_footprints(args.lef)
flip_flop = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

print(f"{'design':<12} {'cells':>8} {'flops':>7} {'area um2':>10} {'SLVT':>6} {'macros':>7} {'macro um2':>10}")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
for label, path in zip(args.label, args.designs):
    cells = flops = slvt = macros = 0
    area = macro_area = 0.0
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    for master, count in masters.items():
        if physical.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if classes.get(master) == "BLOCK" or master not in sizes:
            macros += count
            macro_area += count * width * height
            continue
        cells += count
        area += count * width * height
        if flip_flop.match(master):
            flops += count
        if master.endswith("_SL"):
            slvt += count
    print(f"{label:<12} {cells:8d} {flops:7d} {area:10.1f} {slvt / max(cells, 1):6.1%} {macros:7d} {macro_area:10.1f}")
