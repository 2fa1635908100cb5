#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# uhd_logic.py: netlist changes of the UHD layout ECO
# ---------------------------------------------------------------------------
#
# uhd_logic.py START.v LOGIC.v RUN_LOGIC.v LIBERTY OUT_DIR
#
# START.v is the netlist of the routed release 1.3 layout, and LOGIC.v and
# RUN_LOGIC.v the synthesized eco/uhd_logic.sv and eco/uhd_run_logic.sv. The points of release 1.3 whose function
# the patch changes are found in START.v by simulation: every net's value
# over random states of the flops is compared with the release 1.3 function
# of each point, and a point must match exactly one net that no buffer or
# inverter of another match drives. OUT_DIR receives changes.txt (the
# changes in order, for the layout script), the patched netlist and a
# report of every cell added and removed.

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_sim

FRONT = "u_binarizer.u_front."
BITS = "u_coder.u_bits."
LOW = "u_coder.u_low."
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PREFIX = "uhd_"

# new flops: name, cell, the sibling whose reset, clock and scan enable it
# takes, and the logic outputs on its D and DE pins
NEW_FLOPS = [
    ("pos_x[7]", "sdfrtp_1", "pos_x[6]", "pos_x_7", None),
    ("unit_count[7]", "sdfrtp_1", "unit_count[6]", "unit_count_next[7]", None),
    ("sl_width_m1[7]", "sdfrtp_1", "sl_width_m1[6]", "width_m1_7", None),
    ("pf_col[7]", "sedfxtp_1", "pf_col[6]", "pf_want_7", "pf_start"),
    ("pf_wide", "sedfxtp_1", "pf_pair", "line_wide", "pf_start"),
    ("div_rem[13]", "sedfxtp_1", "div_rem[12]", "div_rem_next[13]", "div_rem_load_x"),
    ("div_rem[14]", "sedfxtp_1", "div_rem[12]", "div_rem_next[14]", "div_rem_load_x"),
    (BITS + "group_run[25]", "sdfrtp_1", BITS + "group_run[24]", "run_high_next[0]", None),
    (BITS + "group_run[26]", "sdfrtp_1", BITS + "group_run[24]", "run_high_next[1]", None),
]


def flop_net(name):
    return name if name.startswith("u_") else FRONT + name


class Vectors:
    """Bit-vector operations on simulation words, bit 0 first."""

    def __init__(self, mask):
        self.mask = mask

    def equal(self, left, right):
        result = self.mask
        for a, b in zip(left, right):
            result &= ~(a ^ b) & self.mask
        return result

    def any(self, bits):
        result = 0
        for bit in bits:
            result |= bit
        return result

    def all(self, bits):
        result = self.mask
        for bit in bits:
            result &= bit
        return result

    def greater(self, left, right):
        greater = 0
        equal = self.mask
        for a, b in reversed(list(zip(left, right))):
            greater |= equal & a & ~b
            equal &= ~(a ^ b)
        return greater & self.mask

    def increment(self, bits):
        carry = self.mask
        result = []
        for bit in bits:
            result.append((bit ^ carry) & self.mask)
            carry &= bit
        return result

    def select(self, condition, when_true, when_false):
        return [((condition & a) | (~condition & b)) & self.mask for a, b in zip(when_true, when_false)]


def release_points(values, vectors):
    """Release 1.3 function of each point, by name."""

    def register(name, width):
        return [values[flop_net(f"{name}[{bit}]")] for bit in range(width)]

    pos_x = register("pos_x", 7)
    unit_count = register("unit_count", 7)
    width_m1 = register("sl_width_m1", 7)
    pf_col = register("pf_col", 7)
    pf_lock = values[flop_net("pf_lock")]
    pf_valid = values[flop_net("pf_valid")]

    width_equal = vectors.equal(pos_x, width_m1)
    next_x = vectors.select(width_equal, [0] * 7, vectors.increment(pos_x))
    pf_want = vectors.select(pf_lock, pos_x, next_x)
    # the resolve stage's run, its compare with the 32-bit step, and the
    # long and keep terms of the pending group
    run = [values[f"{BITS}group_run[{bit}]"] for bit in range(25)]
    chunk = [values[f"{LOW}out_chunk[{bit}]"] for bit in range(23)]
    shift = [values[f"{LOW}out_shift[{bit}]"] for bit in range(5)]
    step = [0] * 25
    step[5] = vectors.mask
    above_step = vectors.greater(run, step)
    carry = 0
    has_zero = 0
    for amount in range(32):
        selected = vectors.equal(shift, [vectors.mask if (amount >> bit) & 1 else 0 for bit in range(5)])
        if amount < 23:
            carry |= selected & chunk[amount]
        has_zero |= selected & vectors.any([~bit & vectors.mask for bit in chunk[:amount]])
    group = values[BITS + "group"]
    resolve = group & (carry | has_zero | values[LOW + "out_flush"]) & vectors.mask
    points = {
        "run_above_step_old": above_step,
        "long_run": resolve & above_step,
        "keep_run": group & ~resolve & vectors.mask,
        "avail_a_old": vectors.any(pos_x) & vectors.any(unit_count),
        "avail_b_old": vectors.greater(unit_count, width_m1),
        "width_differs_old": ~width_equal & vectors.mask,
        "prefetch_differs_old": ~vectors.equal(pf_col, pos_x) & vectors.mask,
        "fetch_differs_old": (~pf_valid | ~vectors.equal(pf_col, pf_want)) & vectors.mask,
    }
    for bit in range(7):
        points[f"pf_want[{bit}]"] = pf_want[bit]
    return points


def draw_run(simulator, seed):
    """Random runs of the pending group, each of a random length, since a
    run of random bits is almost never within the 32-bit step."""
    generator = random.Random(seed)
    lengths = [generator.randint(0, 27) for _ in range(simulator.width)]
    for bit in range(25):
        below = 0
        for index, length in enumerate(lengths):
            if length > bit:
                below |= 1 << index
        simulator.values[f"{BITS}group_run[{bit}]"] = generator.getrandbits(simulator.width) & below


def support(net, drivers, instances, allowed, limit=4000):
    """Whether every source behind a net lies in the allowed set."""
    seen = set()
    stack = [net]
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        if len(seen) > limit:
            return False
        driver = drivers.get(item)
        if driver is None:
            if item not in allowed:
                return False
            continue
        cell, pins = driver
        if item in allowed:
            continue
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(source)
    return True


def point_supports():
    """The registers that each point's release 1.3 function reads."""

    def register(name, width):
        return {flop_net(f"{name}[{bit}]") for bit in range(width)}

    column = register("pos_x", 7) | register("sl_width_m1", 7) | {flop_net("pf_lock")}
    run = register(BITS + "group_run", 25)
    chunk = register(LOW + "out_chunk", 23) | register(LOW + "out_shift", 5) | {LOW + "out_flush", BITS + "group"}
    supports = {
        "run_above_step_old": run,
        "long_run": run | chunk,
        "keep_run": chunk,
        "avail_a_old": register("pos_x", 7) | register("unit_count", 7),
        "avail_b_old": register("unit_count", 7) | register("sl_width_m1", 7),
        "width_differs_old": register("pos_x", 7) | register("sl_width_m1", 7),
        "prefetch_differs_old": register("pf_col", 7) | register("pos_x", 7),
        "fetch_differs_old": column | register("pf_col", 7) | {flop_net("pf_valid")},
    }
    for bit in range(7):
        supports[f"pf_want[{bit}]"] = column
    return supports


def find_points(instances, simulator, points, mask, supports):
    """The root net of each point and whether it holds the complement.
    A candidate must rest on the point's own registers alone, so that a
    match by simulation cannot hide a rare control term."""
    by_value = {}
    for net, value in simulator.values.items():
        by_value.setdefault(value, []).append(net)
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pins)
    found = {}
    for point, value in points.items():
        matches = [(net, False) for net in by_value.get(value, [])]
        matches += [(net, True) for net in by_value.get(~value & mask, [])]
        matches = [(net, inverted) for net, inverted in matches
                   if support(net, drivers, instances, supports[point])]
        nets = {net for net, _ in matches}
        roots = []
        for net, inverted in matches:
            cell, pins = drivers.get(net, ("", {}))
            repeated = re.match(r"(buf|inv|clkbuf|clkinv)_\d+$", cell) and pins.get("A") in nets
            if not repeated:
                roots.append((net, inverted))
        if len(roots) != 1:
            raise SystemExit(f"uhd_logic: point {point} has {len(roots)} root nets: {roots}")
        found[point] = roots[0]
    return found


def read_logic(path):
    instances, ports = netlist_sim.read_netlist(path)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("logic")
    parser.add_argument("run_logic")
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--sizes", help="masters that a sizing round gave added cells, a cell a line")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    liberty = netlist_sim.read_liberty(args.liberty)
    instances, ports = netlist_sim.read_netlist(args.start)
    simulator = netlist_sim.Simulator(liberty, instances, ports, width=args.vectors, held={"scan_en": 0})
    draw_run(simulator, 1)
    simulator.run()
    mask = simulator.mask
    vectors = Vectors(mask)
    found = find_points(instances, simulator, release_points(simulator.values, vectors), mask,
                        point_supports())

    by_name = {name: (cell, pins) for cell, name, pins in instances}

    def flop(name):
        for instance, (cell, pins) in by_name.items():
            if instance.split("$")[0] == flop_net(name):
                return instance, cell, pins
        raise SystemExit(f"uhd_logic: no flop {name} in the start netlist")

    # control nets, by the pins of flops that they drive
    pf_start = flop("pf_col[6]")[2]["DE"]
    if flop("pf_pair")[2]["DE"] != pf_start:
        raise SystemExit("uhd_logic: pf_col and pf_pair load on different enables")

    # Inputs of the added logic and the nets that they read. The position
    # load is the select of the column's next state, found by simulation
    # as the net equal to its enable.
    inputs = {}
    for bit in range(8):
        for port, register in (("unit_count", "unit_count"), ("pos_x", "pos_x"),
                               ("width_m1", "sl_width_m1"), ("pf_col", "pf_col")):
            inputs[f"{port}[{bit}]"] = flop_net(f"{register}[{bit}]")
    for bit in range(15):
        inputs[f"div_rem[{bit}]"] = flop_net(f"div_rem[{bit}]")
        inputs[f"first_mb_word[{bit}]"] = flop_net(f"el_word[{16 + bit}]")
    for bit in range(4):
        inputs[f"div_step[{bit}]"] = flop_net(f"div_step[{bit}]")
    for bit in range(7):
        inputs[f"pf_want[{bit}]"] = found[f"pf_want[{bit}]"][0]
    for name in ("pf_lock", "first_unit", "sl_mbaff", "sl_fieldpic", "div_busy", "pf_wide", "pf_busy",
                 "line_rd_en", "pf_valid"):
        inputs[name] = flop_net(name)
    inputs["width_m1_word"] = flop_net("el_word[39]")
    inputs["pf_row_1"] = flop_net("pf_row[1]")
    inputs["pf_start"] = pf_start
    # the write record's second cycle follows finalize
    inputs["finalize"] = flop("wr_second")[2]["D"]
    inputs["div_step_1_old"] = flop("div_step[1]")[2]["D"]
    inputs["avail_b_old"] = found["avail_b_old"][0]
    if found["avail_b_old"][1]:
        raise SystemExit("uhd_logic: the unit above is held inverted, which the logic does not take")
    for bit in range(1, 9):
        inputs[f"wr_addr_old[{bit}]"] = flop(f"line_wr_addr[{bit}]")[2]["D"]
        inputs[f"line_rd_addr[{bit}]"] = flop_net(f"line_rd_addr[{bit}]")

    # the run and the input's shift, the run's compare and the group's
    # terms, the record load (the record clock gate's enable) and the
    # input's kind
    for bit in range(2):
        inputs[f"run_high[{bit}]"] = flop_net(f"{BITS}group_run[{25 + bit}]")
    for bit in range(25):
        inputs[f"run_low[{bit}]"] = flop_net(f"{BITS}group_run[{bit}]")
    for bit in range(5):
        inputs[f"run_shift[{bit}]"] = f"{LOW}out_shift[{bit}]"
    for point, port, inverted in (("run_above_step_old", "run_above_step_old", False),
                                  ("long_run", "long_run_n", True), ("keep_run", "keep_run_n", True)):
        if found[point][1] != inverted:
            raise SystemExit(f"uhd_logic: {point} is held in the other polarity, which the logic does not take")
        inputs[port] = found[point][0]
    gates = [pins for cell, name, pins in instances if name.startswith(BITS + "u_record_field_gate.")]
    if len(gates) != 1:
        raise SystemExit(f"uhd_logic: {len(gates)} record field clock gates")
    inputs["record_load"] = gates[0]["GATE"]
    for bit in range(3):
        inputs[f"record_in_kind[{bit}]"] = f"{LOW}out_kind[{bit}]"

    # the slice and position enables, by the flops that load on them
    values = simulator.values
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = index

    def cone(net, depth):
        nets = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                index = drivers.get(item)
                if index is None or instances[index][0].startswith(("sdf", "sedf", "dfr", "dfx", "edf")):
                    continue
                for pin, source in instances[index][2].items():
                    if pin not in OUTPUT_PINS and source not in nets:
                        nets.add(source)
                        following.append(source)
            frontier = following
        return nets

    # An enable is rarely 1 under random states, so the candidates are
    # held to the enable's function over several further rounds.
    rounds = [values]
    for seed in range(2, 2 + args.rounds):
        extra = netlist_sim.Simulator(liberty, instances, ports, width=args.vectors, seed=seed,
                                      held={"scan_en": 0})
        rounds.append(extra.run())

    def enable(flop_name, expected):
        _, _, pins = flop(flop_name)
        candidates = sorted(cone(pins["D"], 6))
        for state in rounds:
            candidates = [net for net in candidates
                          if net in state and expected(state, state[net]) == state[pins["D"]]]
        roots = [net for net in candidates
                 if not (instances[drivers[net]][0].startswith(("buf", "clkbuf"))
                         and instances[drivers[net]][2].get("A") in candidates)]
        if len(roots) != 1:
            raise SystemExit(f"uhd_logic: the enable of {flop_name} has {len(roots)} root nets: {roots}")
        return roots[0]

    def choose(condition, when_true, when_false):
        return ((condition & when_true) | (~condition & when_false)) & mask

    def column_next(state, bit):
        pos_x = [state[flop_net(f"pos_x[{index}]")] for index in range(7)]
        width_m1 = [state[flop_net(f"sl_width_m1[{index}]")] for index in range(7)]
        next_x = vectors.select(vectors.equal(pos_x, width_m1), [0] * 7, vectors.increment(pos_x))
        return next_x[bit]

    inputs["slice_load"] = enable(
        "sl_width_m1[6]",
        lambda state, load: choose(load, state[flop_net("el_word[38]")], state[flop_net("sl_width_m1[6]")]))
    # bit 0 of the column, which every step changes
    inputs["position_load"] = enable(
        "pos_x[0]",
        lambda state, load: choose(load, choose(state[flop_net("first_unit")], state[flop_net("div_rem[0]")],
                                                column_next(state, 0)),
                                   state[flop_net("pos_x[0]")]))

    changes, added, removed = plan(args, instances, inputs, found, flop)
    write_changes(args.out, changes, added, removed)
    write_frozen(os.path.join(args.out, "frozen.toml"), added, removed)
    write_netlist(args.start, os.path.join(args.out, "patched.v"), instances, changes)


def plan(args, instances, inputs, found, flop):
    """The changes in order: nets, added cells, their pins, moved loads,
    reconnected pins of start cells and removed cells."""
    changes = []
    added = []
    sizes = {}
    if args.sizes:
        for line in open(args.sizes):
            fields = line.split()
            if len(fields) == 2:
                sizes[fields[0].replace("\\", "")] = fields[1]

    def port_net(port):
        return PREFIX + re.sub(r"\W+", "_", port).strip("_")

    # Nets of the added logic: its inputs read start nets, and its outputs
    # and inner nets are new. Each netlist's cells and inner nets take a
    # prefix of their own, and the new flops' nets follow the first.
    for index, (path, prefix) in enumerate(((args.logic, PREFIX), (args.run_logic, PREFIX + "run_"))):
        logic, logic_ports = netlist_sim.read_netlist(path)
        rename = {}
        for port in logic_ports["input"]:
            if port not in inputs:
                raise SystemExit(f"uhd_logic: input {port} of the added logic has no start net")
            rename[port] = inputs[port]
        for port in logic_ports["output"]:
            rename[port] = port_net(port)
        for cell, name, pins in logic:
            for net in pins.values():
                if net not in rename and net not in ("1'b0", "1'b1"):
                    rename[net] = prefix + "n" + re.sub(r"\W+", "", net)
        new_nets = sorted({net for port, net in rename.items() if port not in logic_ports["input"]})
        if index == 0:
            for flop_name, *_ in NEW_FLOPS:
                new_nets.append(flop_net(flop_name))
            new_nets.append(port_net("div_rem_load") + "_x")
        for net in new_nets:
            changes.append(("net", net))
        for cell, name, pins in logic:
            instance = prefix + re.sub(r"\W+", "", name)
            cell = sizes.pop(instance, cell)
            changes.append(("cell", instance, cell))
            added.append((instance, cell, "logic"))
            for pin, net in pins.items():
                changes.append(("connect", instance, pin, rename.get(net, net)))

    # new flops beside their siblings
    for flop_name, cell, sibling, data, load in NEW_FLOPS:
        _, sibling_cell, sibling_pins = flop(sibling)
        instance = flop(sibling)[0].replace(flop_net(sibling), flop_net(flop_name))
        cell = sizes.pop(instance, cell)
        changes.append(("cell", instance, cell))
        added.append((instance, cell, "flop"))
        changes.append(("connect", instance, "D", port_net(data)))
        changes.append(("connect", instance, "Q", flop_net(flop_name)))
        changes.append(("connect", instance, "SCD", flop_net(flop_name)))
        for pin in ("CLK", "SCE", "RESET_B"):
            if pin in sibling_pins:
                changes.append(("connect", instance, pin, sibling_pins[pin]))
        if load:
            changes.append(("connect", instance, "DE", inputs[load] if load in inputs else port_net(load)))

    # the points take the widened functions
    for point in ("avail_a", "avail_b", "width_differs", "prefetch_differs", "fetch_differs", "run_above_step"):
        root, inverted = found[point + "_old"]
        net = port_net(point)
        if inverted:
            inverter = PREFIX + point + "_inv"
            master = sizes.pop(inverter, "inv_1")
            changes.append(("net", net + "_n"))
            changes.append(("cell", inverter, master))
            added.append((inverter, master, "logic"))
            changes.append(("connect", inverter, "A", net))
            changes.append(("connect", inverter, "Y", net + "_n"))
            net += "_n"
        changes.append(("move", root, net))

    # flop pins that take the new next state
    changes.append(("connect", flop("div_step[1]")[0], "D", port_net("div_step_1")))
    changes.append(("connect", flop("rd_tag1[1]")[0], "D", port_net("rd_tag")))
    for bit in range(1, 9):
        changes.append(("connect", flop(f"line_wr_addr[{bit}]")[0], "D", port_net(f"wr_addr[{bit}]")))
        changes.append(("connect", flop(f"line_rd_addr[{bit}]")[0], "D", port_net(f"rd_addr[{bit}]")))
    for bit in range(7):
        changes.append(("connect", flop(f"unit_count[{bit}]")[0], "D", port_net(f"unit_count_next[{bit}]")))
    # The remainder's enable reaches all 15 remainder flops, so it gets a
    # buffer of its own, which the sizing rounds may strengthen.
    enable_buffer = PREFIX + "div_rem_load_buf"
    enable = port_net("div_rem_load") + "_x"
    master = sizes.pop(enable_buffer, "buf_4")
    changes.append(("cell", enable_buffer, master))
    added.append((enable_buffer, master, "logic"))
    changes.append(("connect", enable_buffer, "A", port_net("div_rem_load")))
    changes.append(("connect", enable_buffer, "X", enable))
    for bit in range(13):
        changes.append(("connect", flop(f"div_rem[{bit}]")[0], "D", port_net(f"div_rem_next[{bit}]")))
        changes.append(("connect", flop(f"div_rem[{bit}]")[0], "DE", enable))

    with open(os.path.join(args.out, "flops.txt"), "w") as handle:
        for flop_name, cell, sibling, data, load in NEW_FLOPS:
            handle.write(f"{flop(sibling)[0].replace(flop_net(sibling), flop_net(flop_name))} {flop(sibling)[0]}\n")

    if sizes:
        raise SystemExit(f"uhd_logic: sizes for cells that the patch does not add: {sorted(sizes)[:5]}")

    removed = dead_cells(instances, changes)
    for instance, cell in removed:
        changes.append(("remove", instance))
    return changes, added, removed


def apply(instances, changes):
    """Cells by name with their pins after the changes, removals aside."""
    cells = {name: [cell, dict(pins)] for cell, name, pins in instances}
    added = set()
    for change in changes:
        if change[0] == "cell":
            cells[change[1]] = [change[2], {}]
            added.add(change[1])
        elif change[0] == "connect":
            cells[change[1]][1][change[2]] = change[3]
        elif change[0] == "move":
            _, old, new = change
            for name, (cell, pins) in cells.items():
                if name in added:
                    continue
                for pin, net in pins.items():
                    if net == old and pin not in OUTPUT_PINS:
                        pins[pin] = new
        elif change[0] == "remove":
            del cells[change[1]]
    return cells


def dead_cells(instances, changes):
    """Logic cells whose outputs reach no load once the changes are made,
    less those that reached none before (spares and other unused cells)."""

    def unloaded(cells, keep):
        loads = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads[net] = loads.get(net, 0) + 1
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in cells.items():
                if name in dead or name in keep:
                    continue
                outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
                if outputs and all(loads.get(net, 0) == 0 for net in outputs):
                    dead.add(name)
                    changed = True
                    for pin, net in pins.items():
                        if pin not in OUTPUT_PINS:
                            loads[net] -= 1
        return dead

    ports = set()
    before = apply(instances, [])
    after = apply(instances, changes)
    keep = {name for name, (cell, pins) in after.items()
            if any(net in ports for net in pins.values())}
    earlier = unloaded(before, keep)
    later = unloaded(after, keep)
    return sorted((name, after[name][0]) for name in later - earlier)


def write_frozen(path, added, removed):
    """The UHD configurations' frozen table, with every start cell that the
    ECO removes and every flop that it adds let off by name."""
    names = [instance for instance, cell in removed]
    names += [instance for instance, cell, role in added if role == "flop"]
    with open(path, "w") as handle:
        handle.write("# " + "-" * 75 + "\n")
        handle.write("# lyssa_cabac_uhd_frozen.toml: frozen start of the UHD layout ECO\n")
        handle.write("# " + "-" * 75 + "\n\n")
        handle.write("# Written by scripts/uhd_logic.py; make uhd-patch fails when it differs.\n\n")
        handle.write("[frozen]\n")
        handle.write('start  = "build/uhd/start/lyssa_cabac_eco.def"\n')
        handle.write('keep   = ["placement", "clock_tree", "pins", "outline"]\n')
        handle.write('reason = "the UHD logic joins the routed release 1.3 layout; the start cells keep their places '
                     f'and the tree its buffers, less the {len(removed)} cells whose logic the patch replaces '
                     f'and with the {len(names) - len(removed)} new flops on leaves of their siblings\' branches"\n')
        handle.write("except = [\n")
        for name in names:
            handle.write(f'  "{name}",\n')
        handle.write("]\n")


def write_changes(out, changes, added, removed):
    with open(os.path.join(out, "changes.txt"), "w") as handle:
        for change in changes:
            handle.write(" ".join(change) + "\n")
    with open(os.path.join(out, "cells.rpt"), "w") as handle:
        handle.write(f"added {len(added)}, removed {len(removed)}\n")
        for instance, cell, role in added:
            handle.write(f"added   {role:5s} {cell:12s} {instance}\n")
        for instance, cell in removed:
            handle.write(f"removed logic {cell:12s} {instance}\n")
    print(f"uhd_logic: {len(added)} cells added, {len(removed)} removed, {len(changes)} changes")


def escape(net):
    if re.fullmatch(r"[A-Za-z_]\w*", net) or net in ("1'b0", "1'b1"):
        return net
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net):
        return net
    return "\\" + net + " "


def write_netlist(start, path, instances, changes):
    """The start netlist with the changes made, for the proof before layout."""
    cells = apply(instances, changes)
    text = open(start).read()
    pattern = re.compile(r"(\b" + netlist_sim.CELL_PREFIX + r"\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    written = set()

    def body(cell, name, pins):
        connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
        return f"{netlist_sim.CELL_PREFIX}{cell} {escape(name)} ({connections});"

    def replace(match):
        name = match.group(2).lstrip("\\")
        written.add(name)
        if name not in cells:
            return ""
        cell, pins = cells[name]
        return body(cell, name, pins)

    first = pattern.search(text).start()
    wires = [change[1] for change in changes if change[0] == "net"]
    declarations = "".join(f" wire {escape(net)};\n" for net in wires)
    text = text[:first] + declarations + pattern.sub(replace, text[first:])
    extra = "".join(" " + body(cell, name, pins) + "\n"
                    for name, (cell, pins) in cells.items() if name not in written)
    position = text.rindex("endmodule")
    with open(path, "w") as handle:
        handle.write(text[:position] + extra + text[position:])


if __name__ == "__main__":
    main()
