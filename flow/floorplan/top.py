#!/usr/bin/env python3
# Top outline from the partition abstract

import argparse

from footprint import cell_footprints, snap_down, snap_up

parser = argparse.ArgumentParser()
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--nic-lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Grids: x on 0.432 um (sites and M5 tracks), y on 2.16 um (even rows and
# M4 tracks), so that every partition keeps its own grids when placed
x_grid = 0.432
y_grid = 2.16

sizes, _ = cell_footprints([args.partition_lef, args.nic_lef])
partition_width, partition_height = sizes["rtr_port"]
nic_width, nic_height = sizes["fakeregfile_128x64"]

# Margins: port buffers in a strip along each die edge, repeaters in the
# channels between columns, and the core clock trunk in the west margin
strip = snap_up(4.0, y_grid)
channel = snap_down(12.0, x_grid)
west_margin = channel

# Spine: the unrotated NIC memories with a 2.16 um halo above and below,
# then six row groups for the horizontal buses of the crossbar, split above
# and below the memories. The memories block M1 to M4, so the buses that
# pass them to the w slices and the NIC ports need M2 and M4 tracks beside
# them as well as M6 above them.
halo = 2.16
bus_rows = 6
spine = snap_up(nic_height + 2 * halo, y_grid) + bus_rows * y_grid

die_width = west_margin + 4 * partition_width + 3 * channel + snap_up(strip, x_grid)
die_height = 2 * strip + 2 * partition_height + spine
die_width = snap_up(die_width, x_grid)

# Keep the core one row group inside the die for the pins' tracks
core_margin = 1.08

print(f"partition        {partition_width:.3f} x {partition_height:.3f} um")
print(f"NIC memory       {nic_width:.3f} x {nic_height:.3f} um")
print(f"strip            {strip:.3f} um")
print(f"channel          {channel:.3f} um")
print(f"west margin      {west_margin:.3f} um")
print(f"spine            {spine:.3f} um")
print(f"die              {die_width:.3f} x {die_height:.3f} um")

with open(args.out, "w") as out:
    out.write("# Top outline from the partition abstract\n")
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {core_margin:.3f} {core_margin:.3f} "
              f"{die_width - core_margin:.3f} {die_height - core_margin:.3f}\n")
    out.write(f"export TOP_STRIP = {strip:.3f}\n")
    out.write(f"export TOP_CHANNEL = {channel:.3f}\n")
    out.write(f"export TOP_WEST_MARGIN = {west_margin:.3f}\n")
    out.write(f"export TOP_SPINE = {spine:.3f}\n")
