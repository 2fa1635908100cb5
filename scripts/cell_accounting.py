#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_accounting.py: cells added after synthesis, by step and net
# ---------------------------------------------------------------------------
"""Usage: cell_accounting.py DUMP_DIR STAGE...

Reads the dumps of cell_dump.tcl for the stages given, in flow order, and
prints each step's added and removed cells, and the nets that the added
repeaters of the last stage serve. Fill, decap and tap cells are left out.
Fails when a dump is missing or empty."""

import os
import re
import sys
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
REPEATER = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|dlymetal)")


def read_dump(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f"cell_accounting: {path} is missing or empty")
    cells = {}
    repeaters = {}
    drivers = {}
    for line in open(path):
        kind, *fields = line.split()
        if kind == "I":
            name, master = fields
            if not PHYSICAL.search(master):
                cells[name] = master
        elif kind == "R":
            repeaters[fields[0]] = (fields[1], fields[2])
        elif kind == "N":
            drivers[fields[0]] = fields[1]
        else:
            sys.exit(f"cell_accounting: unread line in {path}: {line.strip()}")
    return cells, repeaters, drivers


def step_of(stage, name, master):
    leaf = name.split(".")[-1]
    if name.startswith("spare_"):
        return "spare cells"
    if stage.startswith("2_"):
        return "tie cells" if "conb" in master else "timing repair at the floorplan"
    if stage.startswith("3_3"):
        return "port buffers" if re.match(r"(input|output)\d", leaf) else "repair in global placement"
    if stage.startswith("3_4"):
        return "slew and load repair after placement"
    if stage.startswith("4_"):
        if "_pad" in name:
            return "clock balance buffers"
        if re.match(r"(clk|axil)_(trunk|tap)", name):
            return "clock trunk"
        if name.startswith("sram_clock"):
            return "SRAM clock drivers"
        if re.match(r"clk(buf|load|inv)", leaf):
            return "clock tree"
        if leaf.startswith("hold"):
            return "hold repair"
        return "timing repair after the tree"
    if stage.startswith("5_1"):
        if leaf.startswith("hold"):
            return "hold repair"
        if re.match(r"(ANTENNA|antbuf|antload)", leaf):
            return "antenna repair"
        return "repair after global routing"
    if stage.startswith("5_"):
        return "antenna repair"
    return "other"


def served(root, drivers):
    driver = drivers.get(root, "-")
    if driver.startswith("port:"):
        port = driver[5:]
        if port.startswith("scan_en"):
            return "scan enable"
        if port in ("clk", "axil_clk"):
            return "clock"
        if port.endswith("rst_n"):
            return "reset port"
        return "other ports"
    master = driver.split(":")[-1]
    if "dlclkp" in master:
        return "clock"
    if re.search(r"__s?e?df", master):
        return "flop outputs"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, stages = sys.argv[1], sys.argv[2:]
    dumps = [read_dump(os.path.join(folder, stage + ".dump")) for stage in stages]

    added = Counter()
    removed = Counter()
    origin = {}
    for index in range(1, len(stages)):
        before = dumps[index - 1][0]
        after = dumps[index][0]
        for name, master in after.items():
            if name not in before:
                step = step_of(stages[index], name, master)
                origin[name] = step
                added[step] += 1
        for name in before:
            if name not in after:
                removed[stages[index]] += 1

    # repeaters of the last stage, by the net at the root of their tree
    cells, repeaters, drivers = dumps[-1]
    driving = {output: name for name, (_, output) in repeaters.items()}
    serves = defaultdict(Counter)
    for name, (source, _) in repeaters.items():
        if name not in origin:
            continue
        root = source
        for _ in range(256):
            if root not in driving:
                break
            root = repeaters[driving[root]][0]
        step = origin[name]
        if served(root, drivers) == "scan enable" and step not in ("spare cells",):
            step = "scan enable tree"
            origin[name] = step
        serves[step][served(root, drivers)] += 1

    added = Counter(origin.values())
    final = Counter(step for name, step in origin.items() if name in cells)
    synthesized = len(dumps[0][0])
    print(f"cells after synthesis ({stages[0]}): {synthesized}")
    print(f"{'step':40s} {'added':>7s} {'in final':>9s}  nets served by its repeaters")
    for step in sorted(final, key=lambda key: -final[key]):
        nets = ", ".join(f"{kind} {count}" for kind, count in serves[step].most_common())
        print(f"{step:40s} {added[step]:7d} {final[step]:9d}  {nets}")
    print(f"{'removed by later steps':40s} {sum(removed.values()):7d}")
    kept = sum(1 for name in dumps[0][0] if name in cells)
    print(f"synthesized cells kept: {kept}; added cells in the final layout: {sum(final.values())}; final cells: {len(cells)}")
    if kept + sum(final.values()) != len(cells):
        sys.exit("cell_accounting: the steps do not add up to the final cells")


if __name__ == "__main__":
    main()
