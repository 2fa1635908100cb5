#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py: design file of a patched RTL copy
# ---------------------------------------------------------------------------
#
# eco_design.py DESIGN.json RTL_COPY [--config FLOW_CONFIG --sdc SDC] > OUT.json
#
# The RTL paths move to the copy; --config and --sdc name the flow
# configuration and mission-mode SDC of the layout that the copy goes into
# (the compact derivative), and are left as they are without them (the ECO).

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--config")
parser.add_argument("--sdc")
args = parser.parse_args()

copy = args.copy.rstrip("/")
with open(args.source) as handle:
    design = json.load(handle)

files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"eco_design: {path} lies outside rtl/")
    files.append(copy + path[len("rtl"):])
design["files"] = files
if args.config:
    design["flow"]["config"] = args.config
if args.sdc:
    design["flow"]["sdc"] = [args.sdc]

json.dump(design, sys.stdout, indent=2)
print()
