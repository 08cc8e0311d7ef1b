# Cell footprints from LEF

import math
import re
from collections import Counter


def cell_footprints(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, classes


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] += 1
    return masters


def def_masters(path):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    masters = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    masters[match.group(2)] += 1
    return masters


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_nearest(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)
