#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py: logic power by unit and register bank
# ---------------------------------------------------------------------------
"""Usage: power_table.py BEFORE.tsv AFTER.tsv [BANKS]

Reads two power/instances.tsv files of the sign-off command and prints the
logic power of each unit, and of the BANKS (default 30) register banks that
took the most power before, in both layouts, as reStructuredText tables.
Macros are left out. Fails on a file without the expected columns."""

import csv
import re
import sys
from collections import defaultdict

UNITS = {
    "u_binarizer": "binarizer",
    "u_context": "context engine",
    "u_input": "input stage",
    "u_coder": "coder",
    "u_packer": "packer",
    "u_regs": "registers",
}
FLOP = re.compile(r"__s?e?df|__dl(x|clkp)|__sdlclkp")

# registers of release 1.1 that hold a release 1.0 bank under another name
RENAMED = {
    "u_input.g_queue.entry_word": "u_input.queue_word",
    "u_input.g_queue.entry_map": "u_input.queue_map",
    "u_input.g_queue.entry_pcm": "u_input.queue_pcm",
    "u_input.g_queue.entry_base": "u_input.queue_base",
    "u_input.g_queue.entry_wait": "u_input.queue_wait",
    "u_binarizer.u_emit.g_queue.entry_data": "u_binarizer.u_emit.q_data",
    "u_binarizer.u_emit.g_queue.entry_kind": "u_binarizer.u_emit.q_kind",
    "u_binarizer.u_emit.g_queue.entry_count": "u_binarizer.u_emit.q_count",
    "u_binarizer.u_emit.g_queue.entry_ctx_low": "u_binarizer.u_emit.q_ctx",
    "u_binarizer.u_emit.g_queue.entry_ctx_high": "u_binarizer.u_emit.q_ctx",
    "u_binarizer.u_emit.g_queue.entry_aux": "u_binarizer.u_emit.q_aux",
    "u_binarizer.u_levels.g_word.entry_word": "u_binarizer.u_levels.word_q",
    "u_binarizer.u_pack.g_ctrl.entry_data": "u_binarizer.u_pack.c_data",
    "u_binarizer.u_pack.g_ctrl.entry_count": "u_binarizer.u_pack.c_count",
    "u_binarizer.u_pack.g_ctrl.entry_aux": "u_binarizer.u_pack.c_aux",
    "u_packer.u_fifo.g_entry.entry_word": "u_packer.u_fifo.entry_data",
    "u_packer.u_fifo.entry_first": "u_packer.u_fifo.entry_data",
    "u_binarizer.u_front.g_pf_rec.rec_low": "u_binarizer.u_front.pf_rec",
    "u_binarizer.u_front.g_pf_rec.rec_high": "u_binarizer.u_front.pf_rec",
    "u_binarizer.u_front.left0_low": "u_binarizer.u_front.left_rec",
    "u_binarizer.u_front.left0_high": "u_binarizer.u_front.left_rec",
    "u_binarizer.u_front.left1_low": "u_binarizer.u_front.left_rec",
    "u_binarizer.u_front.left1_high": "u_binarizer.u_front.left_rec",
}


def read(path):
    units = defaultdict(float)
    banks = defaultdict(lambda: [0.0, 0, 0])
    total = 0.0
    with open(path) as text:
        rows = csv.DictReader(text, delimiter="\t")
        if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power_table: {path} lacks the instance, cell and total_w columns")
        for row in rows:
            cell = row["cell"]
            if cell.startswith("sky130_sram"):
                continue
            watts = float(row["total_w"])
            total += watts
            name = row["instance"]
            unit = UNITS.get(name.split(".")[0], "top level: clock tree, repair and port cells")
            units[unit] += watts
            if FLOP.search(cell) and "dlclkp" not in cell:
                bank = re.sub(r"\$_.*$", "", re.sub(r"\\?\[\d+\]", "", name))
                bank = RENAMED.get(bank, bank)
                banks[bank][0] += watts
                banks[bank][1] += 1
                banks[bank][2] += 1 if re.search(r"__s?edf", cell) else 0
    return total, units, banks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 30
    before_total, before_units, before_banks = read(sys.argv[1])
    after_total, after_units, after_banks = read(sys.argv[2])

    print(f"{'Unit':46s} {'Before (mW)':>12s} {'After (mW)':>12s}")
    for unit in sorted(set(before_units) | set(after_units), key=lambda key: -before_units[key]):
        print(f"{unit:46s} {before_units[unit] * 1e3:12.2f} {after_units[unit] * 1e3:12.2f}")
    print(f"{'logic in all':46s} {before_total * 1e3:12.2f} {after_total * 1e3:12.2f}")
    print()
    print(f"{'Register bank':44s} {'Flops':>6s} {'Enable flops':>13s} {'Before (mW)':>12s} {'After (mW)':>11s}")
    for bank in sorted(before_banks, key=lambda key: -before_banks[key][0])[:count]:
        before = before_banks[bank]
        after = after_banks.get(bank, [0.0, 0, 0])
        print(f"{bank:44s} {before[1]:6d} {before[2]:6d} to {after[2]:<4d} {before[0] * 1e3:12.3f} {after[0] * 1e3:11.3f}")


if __name__ == "__main__":
    main()
