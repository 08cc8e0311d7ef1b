#!/usr/bin/env python3
# Netlist copy without one output port

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py PORT NETLIST COPY")
port, source, copy = sys.argv[1:]
text = open(source).read()

# Take the port out of the module header
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {source} has no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Keep its nets as plain wires
text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no single declaration of {port} in {source}")
open(copy, "w").write(text)
print(f"drop_port: {copy} without {port}")
