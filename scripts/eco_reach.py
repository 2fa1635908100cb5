#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_reach.py: base nets against the ECO drive rule
# ---------------------------------------------------------------------------

import collections
import os
import re
import sys

import numpy

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
LIMIT_NS = 1.0
INPUT_SLEW_NS = 0.3

# Wire on met2 to met4 with the kit's max rules, from the ECO's long nets,
# and the mux2 select pin that a tap most often reaches
WIRE_FF_PER_UM = 0.19
PIN_FF = 2.5

TABLE = re.compile(r'(rise|fall)_transition\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                   r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', re.S)

library = open(LIBRARY).read()
tables = {}


def transition(cell, load_pf):
    if cell not in tables:
        match = re.search(r'cell \("?%s"?\)' % re.escape(cell), library)
        if not match:
            raise SystemExit(f"eco_reach: {cell} is not in the slow library")
        end = library.find("\n    cell (", match.end())
        tables[cell] = []
        for table in TABLE.finditer(library[match.start():end]):
            slews = [float(value) for value in table.group(2).split(",")]
            loads = [float(value) for value in table.group(3).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(4))]
            tables[cell].append((slews, loads, rows))
        if not tables[cell]:
            raise SystemExit(f"eco_reach: {cell} has no transition table")
    return max(numpy.interp(INPUT_SLEW_NS, slews, [numpy.interp(load_pf, loads, row) for row in rows])
               for slews, loads, rows in tables[cell])


groups = collections.OrderedDict()
misses = []
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) != 7:
        raise SystemExit(f"eco_reach: unread line: {line.strip()}")
    group, net, cell, pin, load, nearest, farthest = words
    if "sky130_sram" in cell:
        continue
    total = float(load) + WIRE_FF_PER_UM * float(farthest) + PIN_FF
    slew = transition(cell, total / 1000.0)
    counts = groups.setdefault(group, [0, 0])
    counts[0] += 1
    if slew > LIMIT_NS:
        counts[1] += 1
        misses.append((slew, group, net, cell.replace("sky130_fd_sc_hd__", ""), float(load), float(farthest)))

if not groups:
    raise SystemExit("eco_reach: no nets read")

print(f"{'group':18s} {'nets':>6s} {'over':>6s}")
for group, (count, over) in groups.items():
    print(f"{group:18s} {count:6d} {over:6d}")
print()
print(f"{'slew ns':>8s} {'group':18s} {'net':30s} {'driver':12s} {'base fF':>8s} {'far um':>8s}")
for slew, group, net, cell, load, farthest in sorted(misses, reverse=True):
    if group.endswith("axil"):
        print(f"{slew:8.3f} {group:18s} {net:30s} {cell:12s} {load:8.1f} {farthest:8.1f}")
