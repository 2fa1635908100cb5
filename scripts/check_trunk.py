#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_trunk.py: layers and widths of the clock trunk
# ---------------------------------------------------------------------------
#
# check_trunk.py FINAL.def [--tech TECH.lef] [--pin clk --pin axil_clk]
#                [--off FILE]
#
# A clock's trunk is every net from its pin through repeaters up to the
# inputs of its taps (clk_tap_N, clk_tap_gated_N and clk_tap_bank_N for clk, axil_tap for
# axil_clk). Each of its wire segments is listed with its layer and width.
# A segment is off the rule when it lies on met3 or met4 under twice the
# layer's least width, or on another layer for longer than a pin access.
# A piece that DEF marks TAPER and that is no longer than 1 um is the
# router's taper into a via over a pin, and passes.
# Exits 1 on any such segment, on a trunk rule under twice the least
# spacing, on a tap fewer than two buffer levels from the pin, or when no
# trunk is found for a pin. With --off, each segment off the rule is also
# written to FILE as 'net x0 y0 x1 y1' in um, for the trunk repair after
# detailed routing.

import argparse
import os
import re
import sys

TRUNK_LAYERS = ("met3", "met4")
ACCESS_UM = 15.0
TAPER_UM = 1.0
TAP = re.compile(r"^(clk_tap_(\d+|gated(_\d+)?|bank_\d+)|axil_tap)$")
LEAST_LEVELS = 2
REPEATER = re.compile(r"__\w*(buf|inv)\w*_\d+$")


def tech_rules(path):
    """Least width and spacing of each routing layer, in microns."""
    rules = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and len(words) == 3 and words[1] == "0":
                # first row of a spacing table: the least spacing
                rules[layer].setdefault("spacing", float(words[2]))
            elif layer and words[0] == "WIDTH":
                rules[layer].setdefault("width", float(words[1]))
            elif layer and words[0] == "SPACING":
                rules[layer].setdefault("spacing", float(words[1]))
    return rules


def statements(text, section):
    """Statements ('- ... ;') of a DEF section, as word lists."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def parse_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    ndrs = {}
    for words in statements(text, "NONDEFAULTRULES"):
        name = words[1]
        ndrs[name] = {}
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
                entry = ndrs[name].setdefault(layer, {})
                for key in ("WIDTH", "SPACING"):
                    if key in words[i + 2:i + 6]:
                        at = words.index(key, i + 2)
                        entry[key.lower()] = int(words[at + 1]) / units

    masters = {}
    for words in statements(text, "COMPONENTS"):
        masters[words[1]] = words[2]

    nets = {}
    for words in statements(text, "NETS"):
        name = words[1]
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        nets[name] = {"pins": pins, "rule": rule, "segments": segments(words, units)}
    return units, ndrs, masters, nets


def segments(words, units):
    """Wire segments (layer, taper, length and ends in um) of a net's routing."""
    found = []
    if "ROUTED" not in words:
        return found
    i = words.index("ROUTED")
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW"):
            i += 1
            continue
        layer = words[i + 1]
        i += 2
        taper = None
        points = []
        while i < len(words) and words[i] not in ("NEW", "+"):
            word = words[i]
            if word == "TAPER":
                taper = "default"
            elif word == "TAPERRULE":
                taper = words[i + 1]
                i += 1
            elif word in ("STYLE", "MASK"):
                i += 1
            elif word == "(":
                x, y = words[i + 1], words[i + 2]
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                i += 3
                if words[i] != ")":
                    i += 1
            elif word == "RECT" or word == "VIRTUAL":
                break
            i += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length = (abs(x1 - x0) + abs(y1 - y0)) / units
            if length > 0:
                found.append((layer, taper, length, (x0 / units, y0 / units, x1 / units, y1 / units)))
    return found


def trunk_nets(pin, masters, nets):
    """Nets from the clock pin through repeaters to the tap inputs."""
    net_of = {}
    for name, net in nets.items():
        for inst, term in net["pins"]:
            net_of[(inst, term)] = name
    start = net_of.get(("PIN", pin))
    if start is None:
        return [], [], [f"no net on the pin {pin}"]
    trunk, taps, problems = [], [], []
    queue = [(start, 0)]
    while queue:
        name, level = queue.pop(0)
        if name in trunk:
            continue
        trunk.append(name)
        for inst, term in nets[name]["pins"]:
            if inst == "PIN" or term not in ("A",):
                continue
            if TAP.match(inst):
                taps.append(inst)
                if level < LEAST_LEVELS:
                    problems.append(f"{inst} is fed {level} buffer levels from the pin, under {LEAST_LEVELS}")
                continue
            if not REPEATER.search(masters.get(inst, "")):
                problems.append(f"{name} reaches {inst} ({masters.get(inst, '?')}) before a tap")
                continue
            for out in ("X", "Y"):
                if (inst, out) in net_of:
                    queue.append((net_of[(inst, out)], level + 1))
    return trunk, taps, problems


def main():
    parser = argparse.ArgumentParser(description="layers and widths of the clock trunk")
    parser.add_argument("def_file")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    parser.add_argument("--pin", action="append", help="clock pin, once for each (default clk and axil_clk)")
    parser.add_argument("--off", help="file for the segments off the rule")
    args = parser.parse_args()

    rules = tech_rules(args.tech)
    units, ndrs, masters, nets = parse_def(args.def_file)
    failed = False
    off = []
    for pin in args.pin or ["clk", "axil_clk"]:
        failed |= check_pin(pin, rules, ndrs, masters, nets, off)
    if args.off:
        with open(args.off, "w") as listing:
            for name, (x0, y0, x1, y1) in off:
                listing.write(f"{name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
    print("check_trunk: FAIL" if failed else "check_trunk: pass")
    return 1 if failed else 0


def check_pin(pin, rules, ndrs, masters, nets, off):
    """Lists one clock's trunk; returns whether any of it is off the rule."""
    trunk, taps, problems = trunk_nets(pin, masters, nets)
    if not taps:
        problems.append("the trunk reaches no tap")

    print(f"{'net':<28} {'layer':<6} {'width':>6} {'um':>9}  rule")
    for name in trunk:
        net = nets[name]
        ndr = ndrs.get(net["rule"], {}) if net["rule"] else {}
        if not net["segments"]:
            problems.append(f"{name} has no routed wire")
        for layer in TRUNK_LAYERS:
            spacing = ndr.get(layer, {}).get("spacing", 0.0)
            if net["rule"] and spacing < 2 * rules[layer]["spacing"] - 1e-6:
                problems.append(f"{name}: rule {net['rule']} spaces {layer} {spacing:.3f} um apart, under twice {rules[layer]['spacing']:.3f}")
        for layer, taper, length, ends in net["segments"]:
            least = rules[layer]["width"]
            if taper == "default" or not net["rule"]:
                width = least
            elif taper:
                width = ndrs.get(taper, {}).get(layer, {}).get("width", least)
            else:
                width = ndr.get(layer, {}).get("width", least)
            if layer in TRUNK_LAYERS and taper == "default" and length <= TAPER_UM:
                # the router's own taper into a via over a pin
                verdict = "taper"
            elif layer in TRUNK_LAYERS:
                verdict = "ok" if width >= 2 * least - 1e-6 else f"off: under twice {least:.3f} um"
            else:
                verdict = "access" if length <= ACCESS_UM else f"off: {layer} past a pin access"
            print(f"{name:<28} {layer:<6} {width:>6.3f} {length:>9.2f}  {verdict}")
            if verdict.startswith("off"):
                off.append((name, ends))
                problems.append(f"{name}: {length:.2f} um on {layer} at {width:.3f} um wide, {verdict[5:]}")

    print(f"check_trunk: {pin}: {len(trunk)} nets to {len(taps)} taps ({', '.join(sorted(taps))}), "
          f"{len(problems)} off the rule")
    for problem in problems:
        print(f"FAIL  {pin}: {problem}")
    print()
    return bool(problems)


if __name__ == "__main__":
    sys.exit(main())
