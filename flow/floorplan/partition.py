#!/usr/bin/env python3
# Partition outline

import argparse
import sys

from footprint import cell_footprints, netlist_masters, snap_nearest, snap_up

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--utilization", type=float, default=0.54)
parser.add_argument("--growth", type=float, default=1.0)
parser.add_argument("--width", type=float, default=100.0)
parser.add_argument("--margin", type=float, default=2.16)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Sum the synthesized cells and the macros by their footprints
sizes, classes = cell_footprints(args.lef)
masters = netlist_masters(args.netlist)
cell_area = 0.0
macro_area = 0.0
cell_count = 0
macro_count = 0
for master, count in masters.items():
    if master not in sizes:
        sys.exit(f"partition.py: no LEF footprint for {master}")
    width, height = sizes[master]
    if classes[master] == "BLOCK":
        macro_area += count * width * height
        macro_count += count
    else:
        cell_area += count * width * height
        cell_count += count

# Fix the width on the placement grid, where sites (0.054 um) and M5 tracks
# (0.048 um) meet every 0.432 um, so that a placed copy keeps both grids.
die_width = snap_up(args.width, 0.432)
core_width = die_width - 2 * args.margin

# Size the core for the utilization target after placement. The scan swap,
# the taps and the repair grow the synthesized cells by the measured factor.
# The height is the nearest multiple of 2.16 um (eight rows, 45 M4 tracks),
# which keeps an even row count, so a mirrored copy ends on the same rail.
placed_area = cell_area * args.growth
core_area = (placed_area + macro_area) / args.utilization
core_height = snap_nearest(core_area / core_width, 2.16)
die_height = core_height + 2 * args.margin

print(f"cells            {cell_count:8d}  {cell_area:10.1f} um2")
print(f"macros           {macro_count:8d}  {macro_area:10.1f} um2")
print(f"placed cells     x{args.growth:<7.3f}  {placed_area:10.1f} um2")
print(f"core at {args.utilization:.0%}               {core_area:10.1f} um2")
print(f"core             {core_width:.3f} x {core_height:.3f} um")
print(f"die              {die_width:.3f} x {die_height:.3f} um")
print(f"utilization      {(cell_area + macro_area) / (core_width * core_height):.1%} synthesized, "
      f"{(placed_area + macro_area) / (core_width * core_height):.1%} expected after placement")

with open(args.out, "w") as out:
    out.write("# Partition outline from the synthesized netlist\n")
    out.write(f"# {cell_count} cells of {cell_area:.1f} um2 and {macro_count} macros of {macro_area:.1f} um2\n")
    out.write(f"# {placed_area:.1f} um2 of cells expected after placement, growth {args.growth}\n")
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {args.margin:.3f} {args.margin:.3f} "
              f"{die_width - args.margin:.3f} {die_height - args.margin:.3f}\n")
