#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# uhd_place.py: sites on decap for the cells that an ECO adds
# ---------------------------------------------------------------------------
#
# uhd_place.py START.def CELLS.lef CHANGES OUT [--cells NAME...]
#
# Each added cell takes a span of decap and fill cells near the centre of
# the start cells that it connects to, in a row where no met1 or li1 wire
# of a net that the ECO leaves alone runs over the span. Only the decap and
# fill under the cell are removed; the rest of each removed cell's span is
# filled again. OUT lists the changes (place, remove, fill) for the layout
# script and a table of the removed decap.

import argparse
import bisect
import re
import sys
from collections import defaultdict

DECAP = re.compile(r"sky130_fd_sc_hd__(decap|fill)_(\d+)$")
# decap widths in sites, largest first, then fill for what is left
DECAP_SITES = [12, 8, 6, 4, 3]
# nets with more pins than this do not pull a cell
WIDE_NET = 24
# A span under a wire of a net that the ECO leaves alone costs as much as
# this much distance, since that net must then be routed again.
WIRE_COST = 25000
FILL_SITES = [4, 2, 1]


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, skip_nets):
    rows = []
    components = {}
    wires = []
    section = None
    net = None
    text = open(path).read()
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append(tuple(int(item) if item.isdigit() else item for item in match.groups()))
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in nets_text.split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header:
            continue
        name = header.group(1).replace("\\", "")
        if name in skip_nets:
            continue
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(li1|met1)\s+([^\n]*)", statement):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            coordinates = []
            last = (None, None)
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coordinates.append((x, y))
                last = (x, y)
            if not coordinates:
                continue
            if rect:
                x, y = coordinates[0]
                dx1, dy1, dx2, dy2 = (int(item) for item in rect.groups())
                wires.append((x + dx1, y + dy1, x + dx2, y + dy2, name))
            elif len(coordinates) >= 2:
                (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
                wires.append((min(x1, x2) - 70, min(y1, y2) - 70, max(x1, x2) + 70, max(y1, y2) + 70, name))
            else:
                x, y = coordinates[0]
                wires.append((x - 185, y - 185, x + 185, y + 185, name))
    return rows, components, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("lef")
    parser.add_argument("changes")
    parser.add_argument("out")
    parser.add_argument("--cells", nargs="*", help="place these unplaced cells, by name, instead of the changes' cells")
    parser.add_argument("--masters", help="name=master list of the cells given by --cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    added = {}
    links = defaultdict(set)
    touched = set()
    removed_cells = set()
    for line in open(args.changes):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell":
            added[fields[1]] = fields[2]
        elif fields[0] == "connect":
            links[fields[1]].add(fields[3])
            touched.add(fields[3])
        elif fields[0] == "move":
            touched.update(fields[1:3])
        elif fields[0] == "remove":
            removed_cells.add(fields[1])
        elif fields[0] == "net":
            touched.add(fields[1])

    segments, components, wires = read_def(args.start_def, touched)
    site = segments[0][4]
    height = 2720

    # one row for each y, since macros split rows into segments
    rows = []
    for segment in sorted(segments, key=lambda item: item[1]):
        if not rows or rows[-1][1] != segment[1]:
            rows.append(segment)

    # row index by y, and per row the filler spans and the blocked sites
    row_by_y = {row[1]: index for index, row in enumerate(rows)}
    fillers = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        match = DECAP.match(master)
        if match and y in row_by_y:
            fillers[row_by_y[y]].append((x, x + int(match.group(2)) * site, name, match.group(1), int(match.group(2))))
    # The sites of the start cells that the patch removes are free: new
    # cells may take them, and what is left of them is filled again.
    for name in removed_cells:
        if name not in components:
            continue
        master, x, y, orient = components[name]
        if y in row_by_y:
            count = round(sizes[master][0] * 1000) // site
            fillers[row_by_y[y]].append((x, x + count * site, name, "free", count))
    for row in fillers.values():
        row.sort()
    blocked = defaultdict(list)
    wire_nets = defaultdict(list)
    first_y = rows[0][1]
    for x1, y1, x2, y2, net in wires:
        for index in range(max(0, (y1 - first_y) // height), min(len(rows) - 1, (y2 - first_y) // height) + 1):
            blocked[index].append((x1, x2))
            wire_nets[index].append((x1, x2, net))
    for index, spans in blocked.items():
        spans.sort()
        merged = []
        for start, end in spans:
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        blocked[index] = merged

    # cell positions: start cells of each net, then added cells by their
    # placed neighbours
    positions = {}
    net_points = defaultdict(list)
    master_of = {}
    if args.cells:
        masters = dict(item.split("=") for item in args.masters.split(","))
        added = {name: masters[name] for name in args.cells}
    for name, (master, x, y, orient) in components.items():
        width, _ = sizes.get(master, (0, 0))
        master_of[name] = master
        positions[name] = (x + int(width * 500), y + height // 2)
    # nets of start cells, from the DEF
    text = open(args.start_def).read()
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    wanted = set()
    for nets in links.values():
        wanted.update(nets)
    for statement in nets_text.split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if not header or header.group(1).replace("\\", "") not in wanted:
            continue
        name = header.group(1).replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        # clock, reset and scan enable nets reach across the block and say
        # nothing of where a cell belongs
        if len(connections) > WIDE_NET:
            continue
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            if instance in positions and instance not in removed_cells:
                net_points[name].append(positions[instance])

    placed = {}
    order = sorted(added)
    for _ in range(4):
        for name in order:
            points = []
            for net in links.get(name, ()):
                points.extend(net_points.get(net, []))
                for other in order:
                    if other != name and other in placed and net in links.get(other, ()):
                        points.append(placed[other])
            if points:
                placed[name] = (sum(point[0] for point in points) // len(points),
                                sum(point[1] for point in points) // len(points))
    missing = [name for name in order if name not in placed]
    if missing:
        sys.exit(f"uhd_place: no connected cell places {missing[:5]}")

    # sites
    taken = defaultdict(list)
    out = open(args.out, "w")
    decap_sites = 0
    decap_removed = defaultdict(int)
    fill_serial = 0
    displacement = []
    rerouted = set()
    # cells farther from their neighbours first would lose their span to
    # nearer ones, so the widest cells go first
    for name in sorted(order, key=lambda item: -sizes["sky130_fd_sc_hd__" + added[item]][0]):
        master = "sky130_fd_sc_hd__" + added[name]
        width = round(sizes[master][0] * 1000)
        sites = width // site
        tx, ty = placed[name]
        best = None
        target_row = min(range(len(rows)), key=lambda index: abs(rows[index][1] + height // 2 - ty))
        for distance in range(0, 200):
            for index in {target_row - distance, target_row + distance}:
                if index < 0 or index >= len(rows):
                    continue
                dy = abs(rows[index][1] + height // 2 - ty)
                if best and dy > best[0]:
                    continue
                spans = fillers[index]
                # runs of abutting fillers
                run = []
                for item in spans + [(None, None, None, None, None)]:
                    if run and (item[0] is None or item[0] != run[-1][1]):
                        x0, x1 = run[0][0], run[-1][1]
                        # best x inside the run for the target
                        clear_found = False
                        for x in candidate_xs(x0, x1, width, site, tx):
                            if overlaps(taken[index], x, x + width):
                                continue
                            covered = overlaps(blocked[index], x, x + width)
                            if covered and clear_found:
                                continue
                            cost = dy + abs(x + width // 2 - tx) + (WIRE_COST if covered else 0)
                            if best is None or cost < best[0]:
                                best = (cost, index, x, run)
                            if not covered:
                                break
                            clear_found = clear_found or not covered
                        run = []
                    if item[0] is not None:
                        run.append(item)
            if best and distance * height > best[0]:
                break
        if best is None:
            sys.exit(f"uhd_place: no free decap span for {name}")
        _, index, x, run = best
        displacement.append((abs(x + width // 2 - tx) + abs(rows[index][1] + height // 2 - ty), name))
        row_x, row_y, orient = rows[index][0], rows[index][1], rows[index][2]
        bisect.insort(taken[index], [x, x + width])
        under = [item for item in run if item[1] > x and item[0] < x + width]
        low = min(item[0] for item in under)
        high = max(item[1] for item in under)
        for item in under:
            fillers[index].remove(item)
            if item[3] == "free":
                continue
            out.write(f"remove {item[2]}\n")
            if item[3] == "decap":
                decap_removed[item[4]] += 1
                decap_sites += item[4]
        out.write(f"place {name} {x} {row_y} {orient}\n")
        for start, end, net in wire_nets[index]:
            if start < x + width and end > x and net not in rerouted:
                rerouted.add(net)
                out.write(f"reroute {net}\n")
        for start, end in ((low, x), (x + width, high)):
            fill_serial = refill(out, fillers[index], start, end, row_y, orient, site, fill_serial, decap_removed)
        fillers[index].sort()

    # free sites that no new cell took
    for index, spans in fillers.items():
        for item in [item for item in spans if item[3] == "free"]:
            spans.remove(item)
            fill_serial = refill(out, spans, item[0], item[1], rows[index][1], rows[index][2], site, fill_serial,
                                 decap_removed)
    out.close()
    displacement.sort()
    print(f"uhd_place: distance from target, median {displacement[len(displacement) // 2][0] / 1000:.1f} um, "
          f"largest {displacement[-1][0] / 1000:.1f} um ({displacement[-1][1]})")
    print(f"uhd_place: {len(rerouted)} nets of the start run over new cells and are routed again")
    print(f"uhd_place: {len(order)} cells placed; decap removed less refill: "
          + ", ".join(f"{number} decap_{count}" for count, number in sorted(decap_removed.items()) if number))


def refill(out, spans, start, end, row_y, orient, site, serial, decap_removed):
    """Decap, and fill where less than three sites are left, over [start, end)."""
    position = start
    while position < end:
        free = (end - position) // site
        for kind, choices in (("decap", DECAP_SITES), ("fill", FILL_SITES)):
            fits = [count for count in choices if count <= free]
            if fits:
                count = fits[0]
                break
        serial += 1
        out.write(f"fill uhd_fill_{serial} sky130_fd_sc_hd__{kind}_{count} {position} {row_y} {orient}\n")
        spans.append((position, position + count * site, f"uhd_fill_{serial}", kind, count))
        if kind == "decap":
            decap_removed[count] -= 1
        position += count * site
    return serial


def candidate_xs(x0, x1, width, site, target):
    if x1 - x0 < width:
        return []
    best = min(max(x0, target - width // 2), x1 - width)
    best = x0 + ((best - x0) // site) * site
    choices = [best]
    step = site
    while best - step >= x0 or best + step + width <= x1:
        if best - step >= x0:
            choices.append(best - step)
        if best + step + width <= x1:
            choices.append(best + step)
        step += site
    return choices


def overlaps(spans, x0, x1):
    """Whether sorted, disjoint spans reach into [x0, x1)."""
    index = bisect.bisect_left(spans, [x1, x1]) - 1
    while index >= 0:
        start, end = spans[index]
        if end <= x0:
            return False
        if start < x1:
            return True
        index -= 1
    return False


if __name__ == "__main__":
    main()
