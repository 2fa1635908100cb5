#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_nets.py: logic power of two layouts by class and unit
# ---------------------------------------------------------------------------
"""Usage: power_nets.py BEFORE.tsv AFTER.tsv [BEFORE_SIGNOFF.tsv AFTER_SIGNOFF.tsv]"""

import csv
import os
import sys
from collections import Counter, defaultdict

from clock_power import part_of
from power_table import UNITS

COLUMNS = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "clock_internal_w",
           "wire_f", "pin_f", "density", "drivers"]
CLOCK_PARTS = ["trunks and balance cells", "tree repeaters", "skew pads", "gate pads", "clock gates",
               "other clock cells", "register clock pins"]
UNIT_NAMES = list(UNITS.values()) + ["ports", "top level, no unit"]
HOLD = "hold-repair cells"

# a sign-off figure and this table's may differ by rounding alone
AGREE_MW = 0.01


def fail(reason):
    sys.exit(f"power_nets: {reason}")


def read(path):
    cells = {}
    with open(path) as text:
        rows = csv.DictReader(text, delimiter="\t")
        if rows.fieldnames != COLUMNS:
            fail(f"{path}: columns {rows.fieldnames} are not {COLUMNS}")
        for row in rows:
            if row["cell"].startswith("sky130_sram"):
                continue
            for column in COLUMNS[3:10]:
                row[column] = float(row[column])
            row["drivers"] = row["drivers"].split()
            cells[row["instance"]] = row
    if not cells:
        fail(f"{path}: no cells")
    return cells


def signoff_logic(path):
    total = 0.0
    with open(path) as text:
        rows = csv.DictReader(text, delimiter="\t")
        if not rows.fieldnames or not {"cell", "total_w"} <= set(rows.fieldnames):
            fail(f"{path} lacks the cell and total_w columns")
        for row in rows:
            if not row["cell"].startswith("sky130_sram"):
                total += float(row["total_w"])
    return total


# Cells without a unit name take the unit that most of their data inputs
# come from, through other such cells, so that repair and hold buffers
# take their driver's. Cells fed by ports alone take their loads' unit.
def units_of(cells):
    unit = {}
    for name, row in cells.items():
        if row["kind"] in ("clock", "gate"):
            unit[name] = "clock"
        elif name.split(".")[0] in UNITS:
            unit[name] = UNITS[name.split(".")[0]]

    def vote(names):
        votes = Counter(unit.get(name) for name in names if unit.get(name) not in (None, "clock", "ports"))
        return votes.most_common(1)[0][0] if votes else None

    # upstream, in passes until nothing changes
    open_names = [name for name in cells if name not in unit]
    while open_names:
        left = []
        for name in open_names:
            drivers = cells[name]["drivers"]
            if drivers and all(driver in unit or driver not in cells for driver in drivers):
                unit[name] = vote(drivers) or ("ports" if "-" in drivers else None)
                if unit[name] is None:
                    del unit[name]
                    left.append(name)
            else:
                left.append(name)
        if len(left) == len(open_names):
            break
        open_names = left

    # loops and port cells: from the loads
    loads = defaultdict(list)
    for name, row in cells.items():
        for driver in row["drivers"]:
            loads[driver].append(name)
    for name in [name for name in cells if unit.get(name) in (None, "ports")]:
        unit[name] = vote(loads[name]) or vote(cells[name]["drivers"]) or unit.get(name) or "top level, no unit"
    return unit


def classify(cells):
    unit = units_of(cells)
    sums = defaultdict(lambda: defaultdict(float))
    for name, row in cells.items():
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        clock = row["clock_internal_w"]
        capacitance = row["wire_f"] + row["pin_f"]
        wire_share = row["wire_f"] / capacitance if capacitance > 0 else 0.0

        if row["kind"] in ("clock", "gate"):
            group = "clock gates" if row["kind"] == "gate" else part_of(name, row["cell"])
            group = group or ("skew pads" if name.startswith("skew_pad") else "other clock cells")
        elif name.startswith("hold"):
            group = HOLD
        else:
            group = unit[name]
        if row["kind"] == "register":
            sums["register clock pins"]["internal"] += clock
            sums["register clock pins"]["cells"] += 1
            internal -= clock

        entry = sums[group]
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["wire_switching"] += switching * wire_share
        entry["wire_f"] += row["wire_f"]
        entry["pin_f"] += row["pin_f"]

        if group == HOLD:
            held = sums[f"{HOLD}, {unit[name]}"]
            held["cells"] += 1
            held["total"] += internal + switching + leakage
    for entry in sums.values():
        entry.setdefault("total", entry["internal"] + entry["switching"] + entry["leakage"])
    return sums


def milli(value):
    return f"{value * 1e3:9.3f}"


def change(before, after):
    return f"{(after - before) * 1e3:+8.3f}"


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    labels = [os.path.splitext(os.path.basename(path))[0] for path in sys.argv[1:3]]
    before, after = (classify(read(path)) for path in sys.argv[1:3])
    totals = [sum(entry["total"] for group, entry in sums.items() if not group.startswith(f"{HOLD},"))
              for sums in (before, after)]

    # both tables against the sign-off check's figure
    if len(sys.argv) == 5:
        for label, total, path in zip(labels, totals, sys.argv[3:5]):
            figure = signoff_logic(path)
            print(f"{label}: logic {total * 1e3:.3f} mW here, {figure * 1e3:.3f} mW in {path}")
            if abs(total - figure) * 1e3 > AGREE_MW:
                fail(f"{label}: the table is not of the layout, parasitics and activity that sign-off read")
        print()

    # classes
    first, second = labels
    print("Logic power by class, mW")
    print(f"{'class':32s} {'cells':>13s} {first:>9s} {second:>9s} {'change':>8s}"
          f" {'internal':>9s} {'switching':>9s} {'leakage':>9s}")
    rows = [("clock: " + part, part) for part in CLOCK_PARTS] + [("data: " + unit, unit) for unit in UNIT_NAMES]
    rows.append((HOLD, HOLD))
    for title, group in rows:
        was, now = before.get(group, defaultdict(float)), after.get(group, defaultdict(float))
        if not was["cells"] and not now["cells"]:
            continue
        print(f"{title:32s} {int(was['cells']):6d} {int(now['cells']):6d} {milli(was['total'])} {milli(now['total'])}"
              f" {change(was['total'], now['total'])} {change(was['internal'], now['internal']):>9s}"
              f" {change(was['switching'], now['switching']):>9s} {change(was['leakage'], now['leakage']):>9s}")
    clock = [sum(sums[part]["total"] for part in CLOCK_PARTS if part in sums) for sums in (before, after)]
    print(f"{'clock network':32s} {'':13s} {milli(clock[0])} {milli(clock[1])} {change(*clock)}")
    print(f"{'logic':32s} {'':13s} {milli(totals[0])} {milli(totals[1])} {change(*totals)}")
    print()

    # switching by the capacitance of the nets
    print("Switching of the driven nets, mW, and their capacitance, pF")
    print(f"{'class':32s} {'wire ' + first:>12s} {'wire ' + second:>12s} {'change':>8s}"
          f" {'pins change':>11s} {'wire pF':>15s} {'pin pF':>15s}")
    for title, group in rows:
        was, now = before.get(group, defaultdict(float)), after.get(group, defaultdict(float))
        if not was["cells"] and not now["cells"] or title.endswith("register clock pins"):
            continue
        pins = [entry["switching"] - entry["wire_switching"] for entry in (was, now)]
        print(f"{title:32s} {milli(was['wire_switching']):>12s} {milli(now['wire_switching']):>12s}"
              f" {change(was['wire_switching'], now['wire_switching'])} {change(*pins):>11s}"
              f" {was['wire_f'] / 1e3:7.1f} {now['wire_f'] / 1e3:7.1f} {was['pin_f'] / 1e3:7.1f} {now['pin_f'] / 1e3:7.1f}")
    print()

    # hold cells by the unit of their driver
    print(f"{HOLD} by the unit of their driver, mW")
    print(f"{'unit':32s} {'cells':>13s} {first:>9s} {second:>9s} {'change':>8s}")
    for unit in UNIT_NAMES:
        was, now = before.get(f"{HOLD}, {unit}"), after.get(f"{HOLD}, {unit}")
        if was is None and now is None:
            continue
        was, now = was or defaultdict(float), now or defaultdict(float)
        print(f"{unit:32s} {int(was['cells']):6d} {int(now['cells']):6d} {milli(was['total'])} {milli(now['total'])}"
              f" {change(was['total'], now['total'])}")
    print()

    # components
    print("Logic power by component, mW")
    for component in ("internal", "switching", "leakage"):
        values = [sum(entry[component] for group, entry in sums.items() if not group.startswith(f"{HOLD},"))
                  for sums in (before, after)]
        print(f"{component:32s} {'':13s} {milli(values[0])} {milli(values[1])} {change(*values)}")


if __name__ == "__main__":
    main()
