#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_pins.py: netlist copy with two pins of one instance swapped
# ---------------------------------------------------------------------------
#
# swap_pins.py NETLIST INSTANCE PIN PIN > OUT

import re
import sys

netlist, instance, first, second = sys.argv[1:5]
with open(netlist) as handle:
    text = handle.read()

pattern = re.compile(r"^(\s*\S+\s+" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S | re.M)
found = pattern.search(text)
if found is None:
    sys.exit(f"swap_pins: no instance {instance} in {netlist}")

body = found.group(2)
nets = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
if first not in nets or second not in nets:
    sys.exit(f"swap_pins: {instance} has no pins {first} and {second}")
if nets[first].strip() == nets[second].strip():
    sys.exit(f"swap_pins: {first} and {second} of {instance} share a net")


def swap(match):
    pin = match.group(1)
    other = {first: second, second: first}.get(pin)
    return f".{pin}({nets[other]})" if other else match.group(0)


body = re.sub(r"\.(\w+)\s*\(([^()]*)\)", swap, body)
sys.stdout.write(text[:found.start(2)] + body + text[found.end(2):])
print(f"swap_pins: {instance} {first} ({nets[first].strip()}) and {second} ({nets[second].strip()}) swapped",
      file=sys.stderr)
