#!/usr/bin/env python3
# RTL file list of one level

import json
import pathlib
import sys

name = sys.argv[1]
fallback = sys.argv[2:]
design = pathlib.Path("designs") / f"{name}.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    files = fallback

# Leave out the SRAM's simulation model, because synthesis reads its Liberty view
print(" ".join(f for f in files if not f.startswith("rtl/macros/")))
