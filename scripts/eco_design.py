#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py: design file of the patched RTL copy
# ---------------------------------------------------------------------------
#
# eco_design.py DESIGN.json RTL_COPY > OUT.json

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)

files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"eco_design: {path} lies outside rtl/")
    files.append(copy + path[len("rtl"):])
design["files"] = files

json.dump(design, sys.stdout, indent=2)
print()
