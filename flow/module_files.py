#!/usr/bin/env python3
"""Print the RTL files of one module and every module below it, one module per file.

Modules named after the folder are kept but not followed, for a level that reads a block as a black box.
"""

import re
import sys
from pathlib import Path

top, folder = sys.argv[1], Path(sys.argv[2])
boxes = set(sys.argv[3:])
files = {path.stem: path for path in folder.glob("*.sv")}
instance = re.compile(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", re.MULTILINE)

# walk the instances from the top
found = []
pending = [top]
while pending:
    name = pending.pop()
    if name in found:
        continue
    if name not in files:
        sys.exit(f"module {name} has no file {name}.sv in {folder}")
    found.append(name)
    if name in boxes:
        continue
    text = re.sub(r"//.*", "", files[name].read_text())
    pending.extend(word for word in instance.findall(text) if word in files)

print(" ".join(str(files[name]) for name in sorted(found)))
