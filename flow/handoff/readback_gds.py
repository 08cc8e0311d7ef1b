#!/usr/bin/env python3
# Hand-off GDS against its LEF

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db


class Unreadable(Exception):
    pass


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not layers:
        raise Unreadable(f"{path}: no layer map")
    return layers


def read_lef(path, macro):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            if words == ["END", macro]:
                break
            if pin is None:
                if words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                continue
            if words == ["END", pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
                layer = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if not word.startswith("MASK")]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                pin["rects"].append((layer, values))
            elif words[0] not in ("PORT", "END", "SHAPE") and not words[0].startswith("ANTENNA"):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}' in pin {pin['name']}")
    if not inside:
        raise Unreadable(f"{path}: no MACRO {macro}")
    if size is None or pin is not None:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE or an unfinished PIN")
    return {"size": size, "origin": origin, "pins": pins}


def shape_counts(layout):
    # Count every cell's shapes by layer, those of its subcells included
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = Counter()
        for layer_index in layout.layer_indexes():
            own = cell.shapes(layer_index).size()
            if own:
                info = layout.get_info(layer_index)
                total[(info.layer, info.datatype)] += own
        for child in cell.each_inst():
            for key, value in counts[child.cell_index].items():
                total[key] += value * child.size()
        counts[index] = total
    return counts


def contents(layout, cell):
    shapes = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        found = Counter(str(shape) for shape in cell.shapes(layer_index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    children = Counter(f"{layout.cell(child.cell_index).name} {child.dcplx_trans} {child.size()}"
                       for child in cell.each_inst())
    return shapes, children


def reference_cells(path, name):
    # Read the distinct shapes and the instances of every cell under name
    alone = db.Layout()
    alone.read(path)
    if alone.cell(name) is None:
        raise Unreadable(f"{path}: no cell {name}")
    indexes = list(alone.cell(name).called_cells()) + [alone.cell(name).cell_index()]
    return {alone.cell(index).name: contents(alone, alone.cell(index)) for index in indexes}


def compare_cells(reference, merged):
    # Sort the cells into differing ones and ones that repeat their shapes
    differing = []
    doubled = []
    for cell_name in sorted(reference):
        own_shapes, own_children = reference[cell_name]
        other = merged.cell(cell_name)
        if other is None:
            differing.append(cell_name)
            continue
        shapes, children = contents(merged, other)
        if children != own_children or {key: set(value) for key, value in shapes.items()} != \
                {key: set(value) for key, value in own_shapes.items()}:
            differing.append(cell_name)
        elif shapes != own_shapes:
            doubled.append(cell_name)
    return differing, doubled


def placed(layout, parent):
    found = Counter()
    for child in parent.each_inst():
        found[layout.cell(child.cell_index).name] += child.size()
    return found


def check(gds, lef, layers, args, label):
    results = []

    def judge(ok, text):
        results.append((ok, text))
        print(f"gds: {label}: {'PASS' if ok else 'FAIL'} {text}", flush=True)

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    shown = " ".join(tops[:4]) + (f" and {len(tops) - 4} more" if len(tops) > 4 else "")
    judge(tops == [args.level], f"top cells {shown or 'none'}, expected {args.level} alone")
    top = layout.cell(args.level)
    if top is None:
        return results

    # Compare the outline with the LEF's SIZE
    box = top.dbbox()
    width, height = lef["size"]
    error = max(abs(box.left + lef["origin"][0]), abs(box.bottom + lef["origin"][1]),
                abs(box.width() - width), abs(box.height() - height)) * 1000.0
    judge(error <= args.tolerance_nm,
          f"outline {box.left:g} {box.bottom:g} {box.width():g} by {box.height():g} um, "
          f"LEF SIZE {width:g} BY {height:g}, off by {error:.2f} nm")

    # Find a label for every LEF pin inside one of its shapes
    labels = {}
    label_layers = {value: name[:-len(".LABEL")] for name, value in layers.items() if name.endswith(".LABEL")}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(layer_index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((metal, text.x, text.y))
    tolerance = args.tolerance_nm / 1000.0
    unlabelled = []
    misplaced = []
    for name, pin in lef["pins"].items():
        if name not in labels:
            unlabelled.append(name)
            continue
        inside = any(metal == layer and rect[0] - tolerance <= x <= rect[2] + tolerance
                     and rect[1] - tolerance <= y <= rect[3] + tolerance
                     for metal, x, y in labels[name] for layer, rect in pin["rects"])
        if not inside:
            misplaced.append(name)
    strangers = sorted(set(labels) - set(lef["pins"]))
    judge(not unlabelled, f"{len(lef['pins']) - len(unlabelled)} of {len(lef['pins'])} LEF pins labelled in the GDS"
          + (f", missing: {' '.join(sorted(unlabelled)[:8])}" if unlabelled else ""))
    judge(not misplaced, f"{len(misplaced)} labels outside their LEF pin shapes"
          + (f": {' '.join(sorted(misplaced)[:8])}" if misplaced else ""))
    judge(not strangers, f"{len(strangers)} labels without a LEF pin"
          + (f": {' '.join(strangers[:8])}" if strangers else ""))

    # Count the memories and partitions placed in each parent
    counts = shape_counts(layout)
    for parent_name, child_name, expected in args.placed:
        parent = layout.cell(parent_name)
        found = placed(layout, parent)[child_name] if parent is not None else 0
        judge(found == expected, f"{child_name} placed {found} times in {parent_name}, {expected} expected")
        child = layout.cell(child_name)
        if child is not None and not sum(counts[child.cell_index()].values()):
            print(f"gds: {label}: note {child_name} holds no shapes, as the kit gives this memory no layout")

    # Require the metal of the merged partition, and of the level itself
    for cell_name, metals in [(args.level, args.metal), (args.partition, args.partition_metal)]:
        if not cell_name:
            continue
        cell = layout.cell(cell_name)
        if cell is None:
            judge(False, f"no cell {cell_name}")
            continue
        total = counts[cell.cell_index()]
        shown = ", ".join(f"{name} {total[layers[name]]}" for name in metals)
        empty = [name for name in metals if not total[layers[name]]]
        judge(not empty, f"{cell_name} shapes: {shown}" + (f", none on {' '.join(empty)}" if empty else ""))

    # Compare the merged partition with its own GDS, cell by cell
    if args.partition and args.reference:
        differing, doubled = compare_cells(args.reference, layout)
        judge(not differing, f"{args.partition} merged as in its own GDS: {len(args.reference)} cells compared"
              + (f", differing: {' '.join(differing[:6])}" if differing else ""))
        if doubled:
            print(f"gds: {label}: note {len(doubled)} cells of {args.partition} hold each of their shapes "
                  f"more than once in the merged GDS (e.g. {' '.join(doubled[:3])})")
    return results


def memory_entry(args):
    return next((entry for entry in args.placed if entry[1] != args.partition), None)


def damage_gds(source, target, action, args):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(args.level)
    if action == "partition":
        # Delete one partition instance from the top
        victim = next(child for child in top.each_inst() if layout.cell(child.cell_index).name == args.partition)
        victim.delete()
    elif action == "empty":
        # Keep only the outline of the partition, as an unmerged abstract
        cell = layout.cell(args.partition)
        outline = cell.dbbox()
        boundary = layout.layer(db.LayerInfo(*args.layers["DIEAREA"]))
        cell.prune_subcells()
        cell.clear_insts()
        for layer_index in layout.layer_indexes():
            cell.shapes(layer_index).clear()
        cell.shapes(boundary).insert(outline)
    elif action == "memory":
        # Delete one memory instance
        parent_name, child_name, _ = memory_entry(args)
        parent = layout.cell(parent_name)
        victim = next(child for child in parent.each_inst() if layout.cell(child.cell_index).name == child_name)
        victim.delete()
    elif action == "label":
        # Delete the label of the first signal pin
        for layer_index in layout.layer_indexes():
            texts = [shape for shape in top.shapes(layer_index).each(db.Shapes.STexts)]
            if texts:
                texts[0].delete()
                break
    layout.write(target)


def damage_lef(source, target, macro):
    # Drop the first pin of the macro
    with open(source) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["PIN"]
                 and any(other.split()[:2] == ["MACRO", macro] for other in lines[:index]))
    name = lines[start].split()[1]
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    with open(target, "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    return name


def self_test(lef, args):
    cases = [("label", "a top pin's label deleted from the GDS")]
    if args.partition:
        cases += [("partition", f"one {args.partition} instance deleted from the GDS"),
                  ("empty", f"{args.partition} left as an outline, not merged")]
    if memory_entry(args):
        parent_name, child_name, _ = memory_entry(args)
        cases.append(("memory", f"one {child_name} deleted from {parent_name}"))
    os.makedirs(args.work, exist_ok=True)
    missed = 0
    for action, text in cases:
        target = os.path.join(args.work, f"{args.level}_{action}.gds")
        print(f"gds: self-test writing {target}", flush=True)
        damage_gds(args.gds, target, action, args)
        caught = not all(ok for ok, _ in check(target, lef, args.layers, args, f"self-test {action}"))
        print(f"gds: self-test bad input '{text}': {'caught' if caught else 'MISSED'}", flush=True)
        missed += not caught
        os.remove(target)

    # Check the GDS against a LEF without one pin
    target = os.path.join(args.work, f"{args.level}_pin.lef")
    name = damage_lef(args.lef, target, args.level)
    damaged = read_lef(target, args.level)
    caught = not all(ok for ok, _ in check(args.gds, damaged, args.layers, args, "self-test pin"))
    print(f"gds: self-test bad input 'LEF without pin {name}': {'caught' if caught else 'MISSED'}", flush=True)
    missed += not caught
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off GDS against its LEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--metal", action="append", default=[], help="layer that must hold shapes, e.g. M1")
    parser.add_argument("--partition", help="hardened block merged into this level")
    parser.add_argument("--partition-metal", action="append", default=[], help="layer that the block must hold")
    parser.add_argument("--partition-gds", help="the block's own GDS, to compare with the merged copy")
    parser.add_argument("--placed", action="append", default=[], help="PARENT/CHILD=COUNT")
    parser.add_argument("--tolerance-nm", type=float, default=1.0)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default=".", help="folder for the damaged copies of the self-test")
    args = parser.parse_args()

    placements = []
    for entry in args.placed:
        match = re.fullmatch(r"([^/=]+)/([^/=]+)=(\d+)", entry)
        if not match:
            parser.error(f"--placed {entry}: expected PARENT/CHILD=COUNT")
        placements.append((match.group(1), match.group(2), int(match.group(3))))
    args.placed = placements

    try:
        print(f"gds: reading {args.layer_map}, {args.lef} and {args.gds}", flush=True)
        args.layers = read_layer_map(args.layer_map)
        unknown = [name for name in args.metal + args.partition_metal + ["DIEAREA"] if name not in args.layers]
        if unknown:
            raise Unreadable(f"{args.layer_map}: no layer {' '.join(unknown)}")
        lef = read_lef(args.lef, args.level)
        args.reference = None
        if args.partition and args.partition_gds:
            print(f"gds: reading {args.partition_gds}", flush=True)
            args.reference = reference_cells(args.partition_gds, args.partition)
        results = check(args.gds, lef, args.layers, args, args.level)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"gds: FAIL {error}")
        return 1
    passed = all(ok for ok, _ in results)
    print(f"gds: {args.level} {'PASS' if passed else 'FAIL'} ({sum(ok for ok, _ in results)} of {len(results)} checks)")
    if args.self_test:
        tested = self_test(lef, args)
        print(f"gds: self-test {'PASS' if tested else 'FAIL'}")
        passed = passed and tested
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
