#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_nets.py: ECO layout against its base, net by net
# ---------------------------------------------------------------------------

import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def statements(path):
    text = open(path).read()
    found = {}
    for section in SECTIONS:
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (section, section), text, re.S | re.M)
        if not match:
            raise SystemExit(f"eco_nets: {path} has no {section} section")
        items = {}
        for statement in match.group(2).split(";\n"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise SystemExit(f"eco_nets: {path}: unread statement in {section}: {statement[:80]}")
            items[words[1]] = " ".join(words)
        if len(items) != int(match.group(1)):
            raise SystemExit(f"eco_nets: {path}: {section} holds {len(items)} items, not {match.group(1)}")
        found[section] = items
    return found


base_path, eco_path, touched_path = sys.argv[1:4]
base = statements(base_path)
eco = statements(eco_path)
touched = {line.strip() for line in open(touched_path) if line.strip()}

faults = []
for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
    old, new = base[section], eco[section]
    differ = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
    print(f"{section.lower():12s} {len(old):7d} in the base, {len(differ)} differ")
    faults += [f"{section.lower()} {name} differs" for name in differ]

old, new = base["NETS"], eco["NETS"]
added = sorted(new.keys() - old.keys())
removed = sorted(old.keys() - new.keys())
changed = sorted(name for name in old.keys() & new.keys() if old[name] != new[name])
print(f"nets         {len(old):7d} in the base, {len(changed)} changed, {len(added)} added, {len(removed)} removed")
for name in changed + added + removed:
    if name not in touched:
        faults.append(f"net {name} changed but is not in the touched list")
unchanged = sorted(touched - set(changed) - set(added))
if unchanged:
    print(f"touched nets left as they were: {' '.join(unchanged)}")

for fault in faults:
    print(f"FAIL  {fault}")
print(f"eco_nets: {'FAIL' if faults else 'pass'}, {len(changed) + len(added) + len(removed)} nets differ, "
      f"{len(touched)} touched")
sys.exit(1 if faults else 0)
