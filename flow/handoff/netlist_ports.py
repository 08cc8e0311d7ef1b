# Ports of a level's netlist and a wrapper around its view

import re


class Unreadable(Exception):
    pass


def read_ports(path, module):
    # Read the port list and the declarations of the module
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                       text, re.M | re.S)
    if not header:
        raise Unreadable(f"{path}: no module {module}")
    order = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in order):
        raise Unreadable(f"{path}: cannot read the port list of {module}")
    declared = {}
    for statement in header.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)",
                             statement.strip())
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement.strip()[:80]}'")
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if name in declared:
                raise Unreadable(f"{path}: {name} declared twice")
            declared[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in order if name not in declared]
    extra = [name for name in declared if name not in order]
    if missing or extra:
        raise Unreadable(f"{path}: ports without a declaration {missing[:4]}, declarations without a port {extra[:4]}")
    return [(name, *declared[name]) for name in order]


def bits(ports):
    for name, direction, msb, lsb in ports:
        if msb is None:
            yield name, direction
        else:
            step = 1 if msb < lsb else -1
            for index in range(msb, lsb + step, step):
                yield f"{name}[{index}]", direction


def write_wrapper(ports, module, wrapper, path):
    lines = [f"module {wrapper} ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in ports)
    lines += [f"  {module} u_{module} (\n{connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

