#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_power.py: power of the clock network from the sign-off instance power
# ---------------------------------------------------------------------------
#
# clock_power.py INSTANCES.tsv [INSTANCES.tsv ...]
#
# Reads the instance power table that the sign-off command's power check
# writes (power/instances.tsv: instance, cell, internal, switching, leakage
# and total power in watts) and sums the clock network by part: the trunks
# and their balance cells, the tree builder's repeaters and the SRAM clock
# drivers, the gate pads and the clock gates. The flops' own clock pins are
# counted in the flops, as the power check counts them. Exits 1 on a file
# without its header, on a line that does not parse, or when a part is
# empty.

import sys

# Parts by instance name, first match wins, and the clock gates by cell.
PARTS = (
    ("trunks and balance cells", ("clk_trunk", "clk_tap", "clk_gated", "clk_bank", "axil_")),
    ("gate pads", ("gate_pad",)),
    ("tree repeaters", ("clkbuf_", "sram_clock_")),
)
GATES = ("dlclkp", "sdlclkp")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def part_of(name, cell):
    if any(gate in cell for gate in GATES):
        return "clock gates"
    for part, prefixes in PARTS:
        if name.startswith(prefixes):
            return part
    return None


def main(paths):
    failed = False
    for path in paths:
        sums = {part: [0, 0.0] for part, _ in PARTS}
        sums["clock gates"] = [0, 0.0]
        total = 0.0
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != HEADER:
                print(f"clock_power: {path}: header {header} is not {HEADER}")
                return 1
            for number, line in enumerate(table, start=2):
                words = line.rstrip("\n").split("\t")
                try:
                    name, cell, watts = words[0], words[1], float(words[5])
                except (IndexError, ValueError):
                    print(f"clock_power: {path}:{number}: cannot read '{line.strip()}'")
                    return 1
                total += watts
                part = part_of(name, cell)
                if part:
                    sums[part][0] += 1
                    sums[part][1] += watts
        print(f"{path}")
        print(f"{'part':<28} {'cells':>7} {'mW':>8}")
        clock = 0.0
        for part, (count, watts) in sums.items():
            print(f"{part:<28} {count:>7} {watts * 1e3:>8.2f}")
            clock += watts
            if count == 0:
                print(f"FAIL  no cell of part '{part}'")
                failed = True
        print(f"{'clock network':<28} {'':>7} {clock * 1e3:>8.2f}")
        print(f"{'all instances':<28} {'':>7} {total * 1e3:>8.2f}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__ or "usage: clock_power.py INSTANCES.tsv [...]")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
