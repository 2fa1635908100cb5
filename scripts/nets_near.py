#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# nets_near.py: routed nets near given segments of a DEF
# ---------------------------------------------------------------------------
#
# nets_near.py LAYOUT.def SEGMENTS MARGIN
#
# SEGMENTS holds lines 'net x0 y0 x1 y1' in um. Prints the names of the
# nets with a routing point within MARGIN um of any of them, the listed
# nets included, one line.

import re
import sys


def main():
    def_file, segment_file, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    boxes = []
    names = set()
    with open(segment_file) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"nets_near: unparsed line '{line.strip()}' in {segment_file}")
            names.add(words[0])
            x0, y0, x1, y1 = map(float, words[1:])
            boxes.append((min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin))

    with open(def_file) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"nets_near: no NETS section in {def_file}")
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start:end], re.S | re.M):
        name, body = match.group(1), match.group(2)
        for x, y in re.findall(r"\( (-?\d+) (-?\d+)", body):
            x = int(x) / units
            y = int(y) / units
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                names.add(name)
                break
    print(" ".join(sorted(names)))


if __name__ == "__main__":
    main()
