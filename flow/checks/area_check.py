#!/usr/bin/env python3
# Hold buffer, SLVT and channel check of one level

import argparse
import copy
import re
import sys

# Classes of cells that hold no logic and count in no share
PHYSICAL = {"WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP"}


class Unreadable(Exception):
    pass


def holds_logic(master):
    return master["class"][0] == "CORE" and not PHYSICAL.intersection(master["class"][1:])


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1:]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no units or components")
    dbu = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read the component '{entry.strip()[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"name": match.group(1).replace("\\", ""), "master": match.group(2), "place": None}
        if place:
            component["place"] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
        components.append(component)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def measure(components, masters, args):
    results = []

    def judge(ok, text):
        results.append((ok, text))

    # Sort the cells from the blocks and the cells without logic
    cells = []
    blocks = []
    for component in components:
        master = masters.get(component["master"])
        if master is None or master["size"] is None or not master["class"]:
            judge(False, f"no LEF size or class for {component['master']} ({component['name']})")
            continue
        if master["class"][0] == "BLOCK":
            blocks.append(component)
        elif holds_logic(master):
            cells.append(component)
    if not cells:
        judge(False, "no standard cells")
        return results

    def area(component):
        width, height = masters[component["master"]]["size"]
        return width * height

    # Hold buffers are the cells that the router's hold repair inserts, which
    # it names hold followed by a number
    cell_area = sum(area(cell) for cell in cells)
    hold = [cell for cell in cells if re.fullmatch(args.hold_pattern, cell["name"])]
    hold_area = sum(area(cell) for cell in hold)
    hold_share = 100.0 * hold_area / cell_area
    kind_area = {}
    for cell in hold:
        kind_area[cell["master"]] = kind_area.get(cell["master"], 0.0) + area(cell)
    kinds = sorted(kind_area, key=lambda kind: -kind_area[kind])
    judge(hold_share < args.hold_max,
          f"hold buffers {hold_share:.2f}% of cell area ({len(hold)} cells, {hold_area:.1f} of {cell_area:.1f} um2"
          f"{', ' + ' '.join(kinds[:6]) if kinds else ''}), limit under {args.hold_max:.0f}%")

    # SLVT cells carry the _SL suffix
    slvt = [cell for cell in cells if cell["master"].endswith("_SL")]
    slvt_share = 100.0 * len(slvt) / len(cells)
    judge(slvt_share <= args.slvt_max,
          f"SLVT {slvt_share:.2f}% of cells ({len(slvt)} of {len(cells)}), limit {args.slvt_max:.0f}%")

    # Channels between the partitions of each row, from their placed boxes
    if args.partition:
        partitions = [block for block in blocks if block["master"] == args.partition]
        judge(len(partitions) == args.partition_count,
              f"{len(partitions)} instances of {args.partition} placed, {args.partition_count} expected")
        rows = {}
        for block in partitions:
            if block["place"] is None:
                judge(False, f"{block['name']} is not placed")
                continue
            x, y, orient = block["place"]
            width, height = masters[args.partition]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            rows.setdefault(round(y, 2), []).append((x, x + width, block["name"]))
        channels = 0
        for y in sorted(rows):
            row = sorted(rows[y])
            for (_, west_end, west), (east_start, _, east) in zip(row, row[1:]):
                channel = east_start - west_end
                channels += 1
                judge(0.0 <= channel <= args.channel_max,
                      f"channel {west} to {east} {channel:.3f} um, limit {args.channel_max:.0f} um")
        if not channels:
            judge(False, f"no two instances of {args.partition} side by side")
    return results


def report(results, prefix):
    for ok, text in results:
        print(f"{prefix}: {'PASS' if ok else 'FAIL'} {text}")
    return all(ok for ok, _ in results)


def self_test(components, masters, args):
    # A copy without hold buffers or SLVT cells, where the masters allow
    clean = copy.deepcopy(components)
    for index, component in enumerate(clean):
        if re.fullmatch(args.hold_pattern, component["name"]):
            component["name"] = f"self_test_cell_{index}"
        if component["master"].endswith("_SL") and component["master"][:-3] + "_R" in masters:
            component["master"] = component["master"][:-3] + "_R"
    clean_results = measure(clean, masters, args)
    if not all(ok for ok, text in clean_results if text.startswith(("hold", "SLVT"))):
        report(clean_results, "area: self-test")
        print("area: self-test FAIL, a copy without hold buffers and SLVT cells does not pass")
        return False
    print("area: self-test copy without hold buffers and SLVT cells passes its shares")

    def is_cell(component):
        master = masters.get(component["master"])
        return master is not None and master["class"] and master["size"] and holds_logic(master)

    cells = [component for component in clean if is_cell(component)]
    cell_area = sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1] for cell in cells)
    cases = []

    # Name cells as hold buffers until they pass the limit
    padded = copy.deepcopy(clean)
    named = 0.0
    for index, component in enumerate(padded):
        if named > (args.hold_max + 1) / 100 * cell_area:
            break
        if is_cell(component):
            component["name"] = f"hold{900000 + index}"
            width, height = masters[component["master"]]["size"]
            named += width * height
    cases.append(("hold buffers over the limit", padded, "hold buffers"))

    # Swap cells to SLVT until they pass the limit
    swapped = copy.deepcopy(clean)
    changed = 0
    for component in swapped:
        if changed > (args.slvt_max + 1) / 100 * len(cells):
            break
        twin = re.sub(r"_(R|L)$", "_SL", component["master"])
        if is_cell(component) and twin != component["master"] and twin in masters:
            component["master"] = twin
            changed += 1
    cases.append(("SLVT cells over the limit", swapped, "SLVT"))

    unknown = copy.deepcopy(clean)
    unknown.append({"name": "self_test_unknown", "master": "NO_SUCH_CELL", "place": (0.0, 0.0, "N")})
    cases.append(("cell without a LEF view", unknown, "no LEF"))

    if args.partition:
        partitions = sorted((component for component in clean if component["master"] == args.partition),
                            key=lambda component: component["place"][:2])
        width = masters[args.partition]["size"][0]
        wide = copy.deepcopy(clean)
        target = next(component for component in wide if component["name"] == partitions[-1]["name"])
        x, y, orient = target["place"]
        target["place"] = (x + args.channel_max + 1.0, y, orient)
        cases.append(("east partition moved out by the channel limit", wide, "channel"))

        overlapping = copy.deepcopy(clean)
        target = next(component for component in overlapping if component["name"] == partitions[-1]["name"])
        neighbour = partitions[-2]
        target["place"] = (neighbour["place"][0] + width / 2, target["place"][1], target["place"][2])
        cases.append(("partitions overlapping", overlapping, "channel"))

        missing = [component for component in clean if component["name"] != partitions[0]["name"]]
        cases.append(("one partition missing", missing, f"{len(partitions) - 1} instances"))

    passed = True
    for label, damaged, figure in cases:
        failures = [text for ok, text in measure(damaged, masters, args) if not ok]
        caught = any(text.startswith(figure) for text in failures)
        print(f"area: self-test bad input '{label}': {'caught' if caught else 'MISSED'}")
        passed = passed and caught
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-max", type=float, required=True, help="percent of cell area, exclusive")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--partition")
    parser.add_argument("--partition-count", type=int, default=0)
    parser.add_argument("--channel-max", type=float, default=0.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        components = read_def(args.def_path)
    except (OSError, Unreadable) as error:
        print(f"area: FAIL {error}")
        return 1
    level = args.def_path.rsplit("/", 1)[-1]
    print(f"area: {level}, {len(components)} components")
    passed = report(measure(components, masters, args), "area")
    print(f"area: {level} {'PASS' if passed else 'FAIL'}")

    # Show that each figure can fail
    if args.self_test:
        tested = self_test(components, masters, args)
        print(f"area: self-test {'PASS' if tested else 'FAIL'}")
        passed = passed and tested
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
