#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline_size.py: square outline of a netlist at a starting utilization
# ---------------------------------------------------------------------------
#
# outline_size.py CELLS.txt UTILIZATION [MACRO_LEF ..]
#
# Sizes a square die for the synthesized netlist's cell report, by the
# definition of the specification's outline section: every instance counted
# at the floorplan, flops at the size of their scan twins, the well taps of
# one cell for every 28 um of row outside the macro halos, and the macros.
# The core lies 10.12 um inside the die left and right and 10.88 um below,
# on the 0.46 um site and the 2.72 um row. Prints the sizing table and the
# DIE_AREA and CORE_AREA settings.

import math
import os
import re
import sys

SITE, ROW = 0.46, 2.72
MARGIN_X, MARGIN_Y = 10.12, 10.88
HALO = 10.0
TAP_PITCH = 28.0
TAP_AREA = 0.46 * 2.72

cells_file, utilization = sys.argv[1], float(sys.argv[2])
macro_lefs = sys.argv[3:]

lef_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
sizes = {}
for path in [lef_path] + macro_lefs:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

cells = flops = 0
cell_area = macro_area = macro_halo_area = 0.0
macros = 0
for line in open(cells_file):
    match = re.match(r"\s+(\d+)\s+[\d.]+\s+(sky130\S+)$", line)
    if not match:
        continue
    count, cell = int(match.group(1)), match.group(2)
    if cell not in sizes:
        sys.exit(f"outline_size: no LEF size for {cell}")
    width, height = sizes[cell]
    if cell.startswith("sky130_sram"):
        macros += count
        macro_area += count * width * height
        macro_halo_area += count * (width + 2 * HALO) * (height + 2 * HALO)
        continue
    base = re.match(r"sky130_fd_sc_hd__(e?df\w+)$", cell)
    if base:
        twin = "sky130_fd_sc_hd__s" + base.group(1)
        if twin not in sizes:
            sys.exit(f"outline_size: no scan twin for {cell}")
        width, height = sizes[twin]
        flops += count
    cells += count
    cell_area += count * width * height
if cells == 0 or macros == 0:
    sys.exit("outline_size: no cells or no macros read")

# The taps depend on the core, so the core is found by iteration.
core = (cell_area + macro_area) / utilization
for _ in range(50):
    taps = (core - macro_halo_area) / ROW / TAP_PITCH * TAP_AREA
    core = (cell_area + macro_area + taps) / utilization
rows = math.ceil(math.sqrt(core) / ROW)
core_h = rows * ROW
core_w = math.ceil(core / core_h / SITE) * SITE
die = math.ceil(max(core_w + 2 * MARGIN_X, core_h + 2 * MARGIN_Y) / 0.01) * 0.01
taps = (core_w * core_h - macro_halo_area) / ROW / TAP_PITCH * TAP_AREA
total = cell_area + macro_area + taps

print(f"{'Item':32s} {'Area (um2)':>12s}  Count")
print(f"{'Standard cells, flops as scan':32s} {cell_area:12,.0f}  {cells:,} cells, {flops:,} flops")
print(f"{'Well taps':32s} {taps:12,.0f}  one cell for every {TAP_PITCH:.0f} um of row outside the halos")
print(f"{'SRAMs':32s} {macro_area:12,.0f}  {macros} macros")
print(f"{'Total':32s} {total:12,.0f}")
print(f"{'Core':32s} {core_w * core_h:12,.0f}  {core_w:.2f} x {core_h:.2f} um, "
      f"{100 * total / (core_w * core_h):.1f}% used")
print(f"{'Die':32s} {die * die:12,.0f}  {die:.2f} x {die:.2f} um")
print()
print(f"DIE_AREA  = 0 0 {die:.2f} {die:.2f}")
print(f"CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_w:.2f} {MARGIN_Y + core_h:.2f}")
