#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drive_rule.py: driver sizes that meet the ECO drive rule
# ---------------------------------------------------------------------------
#
# drive_rule.py NETS.txt TARGET_NS > SIZES.txt
#
# NETS.txt has a line for each net: driver instance, driver cell, base load
# (fF) and the distance to the farthest cell of the nearest spare cluster
# (um). For each net whose driver rises or falls in more than TARGET_NS at
# the slow corner with that load, the wire at 0.19 fF/um and one spare input
# pin (the drive rule of the specification's ECO rules), the smallest drive
# of the same cell that meets it is printed as "INSTANCE CELL"; a hold delay
# cell takes a stronger delay cell or buffer with at least its delay. A net
# that no such cell meets takes its strongest drive and a buffer for its
# loads, printed as "INSTANCE CELL BUFFER", where both then meet it, and is
# printed as "INSTANCE -" otherwise. The last line counts
# the nets, the resized drivers and the area that they add.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rule import PIN_FF, WIRE_FF_PER_UM, area, delay, transition, variants  # noqa: E402

# A hold delay cell has no larger drive of its own; it gives way to the
# stronger delay cell or buffer of the least area that meets the rule and
# keeps at least its delay, so that the hold repair stands.
HOLD_CELLS = re.compile(r"sky130_fd_sc_hd__(dlygate|dlymetal)\w+$")
BUFFERS = ["sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4", "sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_16"]
BUFFER_PIN_FF = 5.0
SUBSTITUTES = ["sky130_fd_sc_hd__clkdlybuf4s15_2", "sky130_fd_sc_hd__clkdlybuf4s18_2",
               "sky130_fd_sc_hd__clkdlybuf4s25_2", "sky130_fd_sc_hd__clkdlybuf4s50_2",
               "sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4"]

nets_file, target = sys.argv[1], float(sys.argv[2])
count = resized = buffered = unmet = 0
added = 0.0
for line in open(nets_file):
    words = line.split()
    if len(words) != 4:
        sys.exit(f"drive_rule: unread line: {line.strip()}")
    inst, cell, load, farthest = words[0], words[1], float(words[2]), float(words[3])
    count += 1
    total = load + WIRE_FF_PER_UM * farthest + PIN_FF
    if transition(cell, total / 1000.0) <= target:
        continue
    if HOLD_CELLS.match(cell):
        held = delay(cell, total / 1000.0)
        candidates = sorted((candidate for candidate in SUBSTITUTES
                             if delay(candidate, total / 1000.0) >= held), key=area)
    else:
        candidates = [candidate for candidate in variants(cell) if area(candidate) > area(cell)]
    for candidate in candidates:
        if transition(candidate, total / 1000.0) <= target:
            print(inst, candidate)
            resized += 1
            added += area(candidate) - area(cell)
            break
    else:
        # No drive of its own meets the rule: the strongest drive, or the
        # cell itself for a hold delay cell, drives a buffer that takes the
        # loads, where both then meet it.
        strongest = cell if HOLD_CELLS.match(cell) else (variants(cell) or [cell])[-1]
        near = BUFFER_PIN_FF + WIRE_FF_PER_UM * farthest + PIN_FF
        for buffer in BUFFERS:
            if transition(buffer, total / 1000.0) <= target and transition(strongest, near / 1000.0) <= target:
                print(inst, strongest, buffer)
                buffered += 1
                added += area(strongest) - area(cell) + area(buffer)
                break
        else:
            print(inst, "-")
            unmet += 1
if count == 0:
    sys.exit("drive_rule: no nets read")
print(f"# {count} nets, {resized} drivers resized, {buffered} buffered (+{added:.1f} um2), {unmet} unmet")
