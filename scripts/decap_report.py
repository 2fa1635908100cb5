#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# decap_report.py: decap count, area and capacitance of a layout
# ---------------------------------------------------------------------------
"""Usage: decap_report.py DEF WORK_DIR

Counts the decap cells of the layout, takes each cell's capacitance between
VPWR and VGND from an AC analysis of the kit's cell netlist with the kit's
typical models at 1.8 V, and prints the count, area and capacitance of each
cell and the sum. Fails when the DEF holds no decap cell or a simulation
gives no figure."""

import math
import os
import re
import subprocess
import sys
from collections import Counter

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A"
MODELS = PDK + "/libs.tech/combined/sky130.lib.spice"
CELLS = PDK + "/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"
LEF = PDK + "/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
FREQUENCY = 1.0e6

DECK = """* {cell} between VPWR and VGND
.lib {models} tt
.include {cells}
X1 0 0 vdd vdd {cell}
V1 vdd 0 dc 1.8 ac 1
.control
ac lin 1 {frequency} {frequency}
let c = imag(-i(V1)) / (2 * 3.14159265358979 * {frequency})
print c
.endc
.end
"""


def cell_sizes():
    sizes = {}
    cell = None
    for line in open(LEF):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and cell:
            sizes[cell] = float(match.group(1)) * float(match.group(2))
    return sizes


def capacitance(cell, work):
    deck = os.path.join(work, cell + ".sp")
    with open(deck, "w") as out:
        out.write(DECK.format(cell=cell, models=MODELS, cells=CELLS, frequency=FREQUENCY))
    result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=300)
    match = re.search(r"^c = ([-+0-9.eE]+)", result.stdout, re.M)
    if not match:
        sys.exit(f"decap_report: no capacitance from {deck}")
    return float(match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    counts = Counter()
    with open(layout) as text:
        for line in text:
            match = re.match(r"\s*- \S+ (sky130_fd_sc_hd__decap_\d+) ", line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        sys.exit(f"decap_report: {layout} holds no decap cell")
    sizes = cell_sizes()
    total_count = 0
    total_area = 0.0
    total_farad = 0.0
    print(f"{'cell':28s} {'count':>8s} {'area um2':>12s} {'fF each':>9s} {'nF':>8s}")
    for cell in sorted(counts, key=lambda name: int(name.rsplit("_", 1)[1])):
        each = capacitance(cell, work)
        if not math.isfinite(each) or each <= 0:
            sys.exit(f"decap_report: capacitance of {cell} is {each}")
        area = counts[cell] * sizes[cell]
        farad = counts[cell] * each
        total_count += counts[cell]
        total_area += area
        total_farad += farad
        print(f"{cell:28s} {counts[cell]:8d} {area:12.0f} {each * 1e15:9.2f} {farad * 1e9:8.3f}")
    print(f"{'total':28s} {total_count:8d} {total_area:12.0f} {'':9s} {total_farad * 1e9:8.3f}")
    print("capacitance between VPWR and VGND, tt models at 1.8 V, AC at 1 MHz")


if __name__ == "__main__":
    main()
