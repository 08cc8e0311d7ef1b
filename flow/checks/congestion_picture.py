#!/usr/bin/env python3
# Congestion picture of the spine

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("u_alloc", 0x3070d0),
    ("u_slice_", 0x20a040),
    ("u_nic", 0xc08020),
    ("u_cfg", 0x9040b0),
    ("", 0xc8c8c8),
]


def parse_args():
    parser = argparse.ArgumentParser(description="Draw the global router's congested edges over the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to draw, in um (default: the die)")
    parser.add_argument("--spine", action="store_true",
                        help="draw the die's width between the two rows of blocks, with 4 um of each row")
    parser.add_argument("--title", default="", help="text drawn in the corner")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--png", required=True)
    return parser.parse_args()


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise SystemExit(f"congestion_picture: no size for {master} of {name}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        instances.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
    return die, instances


def read_report(path):
    text = open(path).read()
    edges = []
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        over = re.search(r"congestion:(\d+)", block)
        if not box or not over:
            raise SystemExit(f"congestion_picture: unreadable entry in {path}: {block[:80]!r}")
        edges.append(([float(v) for v in box.groups()], int(over.group(1))))
    return edges


def spine_window(die, instances):
    blocks = [(y, y + height) for _name, _master, _x, y, width, height in instances if width > 50 and height > 50]
    middle = (die[1] + die[3]) / 2
    south = [top for bottom, top in blocks if top < middle]
    north = [bottom for bottom, top in blocks if bottom > middle]
    if not south or not north:
        raise SystemExit("congestion_picture: no rows of blocks above and below the middle of the die")
    return [die[0], max(south) - 4, die[2], min(north) + 4]


def main():
    args = parse_args()
    sizes = read_sizes(args.lef)
    die, instances = read_def(args.def_file, sizes)
    edges = read_report(args.report)
    if args.spine:
        args.window = spine_window(die, instances)
    print(f"congestion_picture: {len(instances)} instances, {len(edges)} congested edges")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_die = layout.layer(1, 0)
    layer_block = layout.layer(2, 0)
    layer_edge = layout.layer(3, 0)
    group_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]
    layer_text = layout.layer(4, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layer_die).insert(box(*die))

    # Partitions and memories as outlines, standard cells of the spine groups as boxes
    for name, master, x, y, width, height in instances:
        shape = box(x, y, x + width, y + height)
        if width > 5 and height > 5:
            top.shapes(layer_block).insert(shape)
            continue
        for index, (prefix, _color) in enumerate(GROUPS):
            if name.startswith(prefix):
                top.shapes(group_layers[index]).insert(shape)
                break

    # Congested edges, widened so that a single edge stays visible
    for (x0, y0, x1, y1), over in edges:
        grow = 0.4 * over
        top.shapes(layer_edge).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    if args.title:
        window = args.window or die
        top.shapes(layer_text).insert(db.DText(args.title, db.DTrans(window[0] + 2, window[3] - 6)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("cell-box-flag", "false")
    view.set_config("default-text-size", "4")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"

    def show(layer, color, fill, stipple=0, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer[0]}/{layer[1]}@1"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = stipple if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show((1, 0), 0x000000, False, width=2)
    show((2, 0), 0x606060, False, width=2)
    for index, (_prefix, color) in enumerate(GROUPS):
        show((10 + index, 0), color, True)
    show((3, 0), 0xe00000, True, width=2)
    show((4, 0), 0x000000, False)

    view.max_hier()
    window = args.window or die
    view.zoom_box(db.DBox(*window))
    height = int(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(args.png, args.width, max(height, 200))
    print(f"congestion_picture: wrote {args.png}")


if __name__ == "__main__":
    sys.exit(main())
