#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_reach.py: base nets against the ECO drive rule
# ---------------------------------------------------------------------------
#
# eco_reach.py REACH.txt [--require GROUP,GROUP..]
#
# Counts by group the nets over the rule's 1.0 ns, with the drivers that a
# larger drive of their own cell would bring within it and the area that
# this would add. With --require, any net of the groups named over the
# limit fails the run.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_rule import LIMIT_NS, PIN_FF, WIRE_FF_PER_UM, area, transition, variants  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("reach")
parser.add_argument("--require", default="")
args = parser.parse_args()
required = [group for group in args.require.split(",") if group]

groups = collections.OrderedDict()
misses = []
for line in open(args.reach):
    words = line.split()
    if len(words) != 7:
        raise SystemExit(f"eco_reach: unread line: {line.strip()}")
    group, net, cell, pin, load, nearest, farthest = words
    if "sky130_sram" in cell:
        continue
    total = float(load) + WIRE_FF_PER_UM * float(farthest) + PIN_FF
    slew = transition(cell, total / 1000.0)
    counts = groups.setdefault(group, [0, 0, 0, 0.0])
    counts[0] += 1
    if slew > LIMIT_NS:
        counts[1] += 1
        for candidate in variants(cell):
            if area(candidate) > area(cell) and transition(candidate, total / 1000.0) <= LIMIT_NS:
                counts[2] += 1
                counts[3] += area(candidate) - area(cell)
                break
        misses.append((slew, group, net, cell.replace("sky130_fd_sc_hd__", ""), float(load), float(farthest)))

if not groups:
    raise SystemExit("eco_reach: no nets read")
for group in required:
    if group not in groups:
        raise SystemExit(f"eco_reach: no nets of the group {group}")

print(f"{'group':18s} {'nets':>6s} {'over':>6s} {'sized':>6s} {'area um2':>9s}")
for group, (count, over, sized, added) in groups.items():
    print(f"{group:18s} {count:6d} {over:6d} {sized:6d} {added:9.1f}")
print()
print("sized: drivers that a larger drive of their cell brings within the rule, and the area it adds")
print()
print(f"{'slew ns':>8s} {'group':18s} {'net':30s} {'driver':12s} {'base fF':>8s} {'far um':>8s}")
for slew, group, net, cell, load, farthest in sorted(misses, reverse=True):
    if group.endswith("axil"):
        print(f"{slew:8.3f} {group:18s} {net:30s} {cell:12s} {load:8.1f} {farthest:8.1f}")

failed = [group for group in required if groups[group][1] > 0]
if failed:
    print()
    print(f"eco_reach: FAIL, nets over {LIMIT_NS} ns in {', '.join(failed)}")
    sys.exit(1)
if required:
    print()
    print(f"eco_reach: PASS, no net of {', '.join(required)} over {LIMIT_NS} ns")
