#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_classes.py: hold-repair cells by launch and capture
# ---------------------------------------------------------------------------

import csv
import os
import re
import statistics
import sys

TAP   = re.compile(r"^(clk_tap_(?:\d+|gated_\d+|bank_\d+)|axil_tap)$")
PIN   = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")

CLOCK_OUTPUTS = ("/Y", "/X", "/GCLK")

CLASSES = (
    "across taps",
    "scan shift",
    "gated to gated, one tap",
    "to output port",
    "across clocks",
    "from input port",
    "SRAM launch or capture",
    "free to free, one tap",
    "free to gated, one tap",
    "gated to free, one tap",
)
TAP_CLASSES = {"across taps", "gated to gated, one tap", "free to free, one tap",
               "free to gated, one tap", "gated to free, one tap"}
GATINGS = ("free -> gated", "gated -> gated", "gated -> free", "free -> free")

FIELDS = ("cell", "master", "stage", "cls", "start", "start_kind", "launch_clock", "launch_tap", "launch_gate",
          "launch_leaf", "launch_sink", "end", "end_pin", "end_kind", "capture_clock", "capture_tap",
          "capture_gate", "capture_leaf", "capture_sink", "sram", "launch_at", "capture_at", "crpr",
          "difference", "uncertainty", "hold_time", "path_delay", "holds_on_path", "hold_delay",
          "path_before", "slack")


def fail(reason):
    raise SystemExit(f"hold_classes: {reason}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# ===========================================================================
# Path reports
# ===========================================================================

# tap, last gate and leaf
def clock_side(lines):
    tap = gate = leaf = ""
    for delay, time, pin, master in lines:
        if pin.endswith(CLOCK_OUTPUTS):
            name = instance(pin)
            if TAP.match(name):
                tap = name
            if "dlclkp" in master:
                gate = name
            leaf = name
    return tap, gate, leaf


def parse(cell, text):
    # start and end points
    lines = text.split("\n")
    for i, line in enumerate(lines):
        both = line + " " + (lines[i + 1] if i + 1 < len(lines) else "")
        clock = re.search(r"clocked by (\S+?)\)", both)
        if line.startswith("Startpoint:"):
            cell["start"] = line.split()[1]
            cell["start_kind"] = "port" if "(input port" in both else "reg"
            cell["launch_clock"] = clock.group(1) if clock else ""
        if line.startswith("Endpoint:"):
            cell["end"] = line.split()[1]
            cell["end_kind"] = "port" if "(output port" in both else "reg"
            cell["capture_clock"] = clock.group(1) if clock else ""
    arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None or "start" not in cell or "end" not in cell:
        return False
    cell["data_arrival"] = float(lines[arrival].split()[0])

    # launch clock and data
    launch, data = [], []
    launch_at = 0.0
    in_clock = True
    for line in lines[:arrival]:
        pin = PIN.match(line)
        value = VALUE.match(line)
        if in_clock and pin:
            row = (float(pin.group(1)), float(pin.group(2)), pin.group(4), pin.group(5))
            launch.append(row)
            if cell["start_kind"] == "reg" and instance(row[2]) == cell["start"]:
                launch_at = row[1]
                cell["start_master"] = row[3]
                in_clock = False
        elif in_clock and value and value.group(3).startswith("input external delay"):
            launch_at = float(value.group(2)) - float(value.group(1))
            in_clock = False
        elif not in_clock and pin:
            data.append((float(pin.group(1)), float(pin.group(2)), pin.group(4), pin.group(5)))
    if in_clock or not data:
        return False

    # capture clock and check
    capture = []
    crpr = uncertainty = hold_time = 0.0
    capture_at = None
    for line in lines[arrival + 1:]:
        pin = PIN.match(line)
        value = VALUE.match(line)
        slack = SLACK.match(line)
        if slack:
            cell["slack"] = float(slack.group(1))
        if pin:
            capture.append((float(pin.group(1)), float(pin.group(2)), pin.group(4), pin.group(5)))
        elif value:
            step = value.group(3)
            if step.startswith("clock uncertainty"):
                uncertainty = float(value.group(1))
                capture_at = float(value.group(2)) - uncertainty
            elif step.startswith("clock reconvergence pessimism"):
                crpr = float(value.group(1))
            elif step.startswith("library hold time"):
                hold_time = float(value.group(1))
            elif step.startswith("output external delay"):
                hold_time = -float(value.group(1))
    if "slack" not in cell:
        return False
    if capture_at is None:
        capture_at = capture[-1][1] if capture else 0.0

    # Sums are rounded back to the report's four digits, or a difference of
    # 0.4015 would print as 0.401.
    holds = [delay for delay, time, pin, master in data if pin.startswith("hold") and pin.endswith("/X")]
    cell.update(
        launch_at=launch_at,
        capture_at=capture_at,
        crpr=crpr,
        uncertainty=uncertainty,
        hold_time=hold_time,
        difference=round(capture_at + crpr - launch_at, 4),
        path_delay=round(cell["data_arrival"] - launch_at, 4),
        holds_on_path=len(holds),
        hold_delay=round(sum(holds), 4),
        end_pin=data[-1][2].rsplit("/", 1)[-1] if "/" in data[-1][2] else "",
        end_master=data[-1][3],
        launch_sink=launch[-1][2] if launch else "",
        capture_sink=capture[-1][2] if capture else "",
    )
    cell["path_before"] = round(cell["path_delay"] - cell["hold_delay"], 4)

    # taps and SRAM ends
    cell["launch_tap"], cell["launch_gate"], cell["launch_leaf"] = clock_side(launch)
    cell["capture_tap"], cell["capture_gate"], cell["capture_leaf"] = clock_side(capture)
    if cell.get("start_master", "").startswith("sky130_sram"):
        cell["sram"] = "start"
    elif cell["end_master"].startswith("sky130_sram"):
        cell["sram"] = "end"
    else:
        cell["sram"] = ""
    return True


# First match wins.
def classify(cell):
    if (cell["end_pin"] in ("SCD", "SCE") or cell["start"].startswith("scan_")
            or cell["end"].startswith("scan_")):
        return "scan shift"
    if cell["start_kind"] == "port":
        return "from input port"
    if cell["end_kind"] == "port":
        return "to output port"
    if cell["sram"]:
        return "SRAM launch or capture"
    if cell["launch_clock"] != cell["capture_clock"]:
        return "across clocks"
    if not cell["launch_tap"] or not cell["capture_tap"]:
        return ""
    if cell["launch_tap"] != cell["capture_tap"]:
        return "across taps"
    launch = "gated" if cell["launch_gate"] else "free"
    capture = "gated" if cell["capture_gate"] else "free"
    return f"{launch} to {capture}, one tap"


# ===========================================================================
# One layout
# ===========================================================================

# rows of a tab-separated file
def rows_of(path):
    if not os.path.exists(path):
        fail(f"{path} is missing: the layout tool step did not finish")
    return list(csv.DictReader(open(path), delimiter="\t"))


def load(folder):
    # counts and lists
    counts_path = os.path.join(folder, "counts.txt")
    if not os.path.exists(counts_path):
        fail(f"{counts_path} is missing: the layout tool step did not finish")
    counts = dict(line.split(None, 1) for line in open(counts_path) if line.strip())
    counts = {key: value.strip() for key, value in counts.items()}
    holds = rows_of(os.path.join(folder, "holds.tsv"))
    pins = {row["pin"]: row for row in rows_of(os.path.join(folder, "clock_pins.tsv"))}
    text = open(os.path.join(folder, "paths.txt")).read()
    blocks = re.split(r"^=== ", text, flags=re.M)[1:]
    if not holds or len(holds) != int(counts["hold_cells"]) or len(blocks) != len(holds):
        fail(f"{counts['results']}: {counts['hold_cells']} hold cells in the layout, {len(holds)} listed, "
             f"{len(blocks)} path reports")

    # one cell a report
    cells = []
    unclassified = []
    for hold, block in zip(holds, blocks):
        head, _, report = block.partition("\n")
        if head.split()[0] != hold["cell"]:
            fail(f"{counts['results']}: path report of {head.split()[0]} where {hold['cell']} was listed")
        cell = dict(hold)
        cell["cls"] = classify(cell) if parse(cell, report) else ""

        # The taps read from the path must be those of the netlist.
        for side in ("launch", "capture"):
            sink = cell.get(side + "_sink", "")
            if sink in pins:
                path = (cell[side + "_tap"] or "-", cell[side + "_gate"] or "-")
                netlist = (pins[sink]["tap"] or "-", pins[sink]["gate"] or "-")
                if path != netlist:
                    fail(f"{counts['results']}: {cell['cell']}: {side} tap and gate {' '.join(path)} in the path, "
                         f"{' '.join(netlist)} in the netlist")
            elif cell["cls"] in TAP_CLASSES:
                cell["cls"] = ""
        if not cell["cls"]:
            unclassified.append(cell["cell"])
        cells.append(cell)

    # table of cells
    with open(os.path.join(folder, "cells.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, FIELDS, extrasaction="ignore")
        writer.writeheader()
        for cell in cells:
            writer.writerow({key: f"{cell[key]:.4f}" if isinstance(cell.get(key), float) else cell.get(key, "")
                             for key in FIELDS})
    if unclassified:
        fail(f"{counts['results']}: hold cells that cannot be classified ({len(unclassified)}): "
             + " ".join(unclassified[:5]) + (" ..." if len(unclassified) > 5 else ""))
    return counts, cells


# ===========================================================================
# Tables
# ===========================================================================

def number(value):
    return f"{round(value, 3) + 0.0:.3f}"


# aligned plain text
def table(titles, rows):
    widths = [max(len(str(row[i])) for row in [titles] + rows) for i in range(len(titles))]
    for row in [titles] + rows:
        fields = [str(row[0]).ljust(widths[0])]
        fields += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(fields).rstrip())


# group counts and means
def group_row(name, cells, endpoints=True):
    stages = [sum(cell["stage"] == stage for cell in cells) for stage in ("cts", "grt")]
    row = [name, len(cells)] + stages
    if endpoints:
        row.append(len({(cell["end"], cell["end_pin"]) for cell in cells}))
    if not cells:
        return [name, 0] + [""] * (len(row) + 2)
    differences = [cell["difference"] for cell in cells]
    return row + [number(statistics.mean(differences)), number(min(differences)), number(max(differences)),
                  number(statistics.mean(cell["path_before"] for cell in cells))]


# checkout name of a layout
def label_of(counts):
    results = counts["results"]
    if "/build/flow/" in results:
        return os.path.basename(results.split("/build/flow/")[0])
    return results


def layout_tables(label, counts, cells):
    # layout heading
    stages = [sum(cell["stage"] == stage for cell in cells) for stage in ("cts", "grt")]
    print(f"Hold cells of {label}: {len(cells)}, {stages[0]} from the repair after clock tree synthesis, "
          f"{stages[1]} from the repair after global routing")
    print(f"  {counts['results']}")
    print()

    # cells by class
    titles = ["class", "cells", "CTS stage", "GRT stage", "endpoints",
              "diff mean", "diff min", "diff max", "path before"]
    rows = [group_row(name, [cell for cell in cells if cell["cls"] == name]) for name in CLASSES]
    rows.append(group_row("total", cells)[:5] + [""] * 4)
    table(titles, rows)
    print()

    # across taps by clock gate
    across = [cell for cell in cells if cell["cls"] == "across taps"]
    titles = ["across taps", "cells", "CTS stage", "GRT stage", "diff mean", "diff min", "diff max", "path before"]
    rows = []
    for gating in GATINGS:
        launch, capture = gating.split(" -> ")
        members = [cell for cell in across if ("gated" if cell["launch_gate"] else "free") == launch
                   and ("gated" if cell["capture_gate"] else "free") == capture]
        rows.append(group_row(gating, members, endpoints=False))
    table(titles, rows)
    print()


def comparison(labels, layouts):
    print(f"Change by class, {labels[1]} against {labels[0]}")
    print()
    titles = ["class", labels[0], labels[1], "change"]
    rows = []
    for name in CLASSES + ("total",):
        first, second = (sum(name in ("total", cell["cls"]) for cell in cells) for counts, cells in layouts)
        rows.append([name, first, second, f"{second - first:+d}" if second != first else "0"])
    table(titles, rows)


# ===========================================================================
# Main
# ===========================================================================

folders = sys.argv[1:]
if len(folders) not in (1, 2):
    fail("give one or two output folders of hold_classes.tcl")
layouts = [load(folder) for folder in folders]
labels = [label_of(counts) for counts, cells in layouts]
if len(labels) == 2 and labels[0] == labels[1]:
    labels = [f"{label} ({i + 1})" for i, label in enumerate(labels)]

print("Times in ns at the fast corner with placement parasitics. diff: capture clock arrival")
print("less launch clock arrival, derated, with the CRPR credit. path before: data path delay")
print("from the launch clock less the hold cells on it, a mean.")
print()
for label, (counts, cells) in zip(labels, layouts):
    layout_tables(label, counts, cells)
if len(layouts) == 2:
    comparison(labels, layouts)
