#!/usr/bin/env python3
# Stage stamp by content

import hashlib
import sys
from pathlib import Path

if len(sys.argv) < 2:
    sys.exit("usage: stamp.py STAMP FILE... [-- SETTING...]")
stamp = Path(sys.argv[1])
words = sys.argv[2:]
files = words[:words.index("--")] if "--" in words else words
settings = words[words.index("--") + 1:] if "--" in words else []

# List each input by the hash of its content, then the settings
lines = []
for name in files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp: {stamp.parent.name}/{stamp.name} needs {name}, which is missing")
    lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
lines.extend(f"setting  {setting}" for setting in settings)
text = "\n".join(lines) + "\n"

# Rewrite the stamp only when its text changes, so that make sees a new date
# only then
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.parent.parent.name} {stamp.name} inputs changed")
