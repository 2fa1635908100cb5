#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_sim.py: word-parallel logic simulation of a cell netlist
# ---------------------------------------------------------------------------

import random
import re

CELL_PREFIX = "sky130_fd_sc_hd__"


def _liberty_expression(text):
    text = text.replace("!", " ~").replace("'", "")
    text = text.replace("*", "&").replace("+", "|")
    return text


def read_liberty(path):
    """Cell name -> {'inputs': [...], 'outputs': {pin: expression or None}}."""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = {"inputs": [], "outputs": {}, "state": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cell["state"] = True
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    return cells


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and the module's ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = (int(part) for part in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            else:
                ports[kind].append(name)
    instances = []
    pattern = re.compile(r"\b(" + CELL_PREFIX + r"\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            pins[pin] = net
        instances.append((cell[len(CELL_PREFIX):], name.lstrip("\\"), pins))

    # macro read data
    macro_outputs = []
    for body in re.findall(r"\bsky130_sram_\w+\s+\S+\s*\((.*?)\);", text, re.S):
        for group in re.findall(r"\.dout\d\s*\(\s*\{?([^()]*?)\}?\s*\)", body, re.S):
            for net in group.split(","):
                net = net.strip()
                macro_outputs.append(net[1:].strip() if net.startswith("\\") else net)
    ports["macro_output"] = macro_outputs
    return instances, ports


class Simulator:
    """Signatures of every net for WIDTH random vectors. Flop outputs,
    clock gate outputs and inputs are free; held nets are fixed."""

    def __init__(self, liberty, instances, ports, width=4096, seed=1, held=None):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.liberty = liberty
        self.instances = instances
        self.held = dict(held or {})
        self.drivers = {}
        self.sources = []
        self.compiled = {}
        for index, (cell, name, pins) in enumerate(instances):
            model = liberty.get(CELL_PREFIX + cell)
            if model is None:
                raise SystemExit(f"netlist_sim: no Liberty cell {cell}")
            for pin, function in model["outputs"].items():
                net = pins.get(pin)
                if not net:
                    continue
                if model["state"] or function is None or re.search(r"\bI", function):
                    self.sources.append(net)
                    self.drivers[net] = None
                else:
                    self.drivers[net] = (index, pin)
        self.inputs = list(ports["input"]) + list(ports.get("macro_output", []))
        self.values = {}

    def _function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            model = self.liberty[CELL_PREFIX + cell]
            expression = _liberty_expression(model["outputs"][pin])
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.compiled[key] = (names, compile(expression, cell, "eval"))
        return self.compiled[key]

    def draw(self, nets):
        for net in nets:
            self.values[net] = self.random.getrandbits(self.width)

    def run(self):
        values = self.values
        for net, value in self.held.items():
            values[net] = self.mask if value else 0
        values["1'b1"] = self.mask
        values["1'b0"] = 0
        for net in self.inputs + self.sources:
            if net not in values:
                values[net] = self.random.getrandbits(self.width)
        for net in list(self.drivers):
            self.value(net)
        return values

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                raise SystemExit(f"netlist_sim: net {top} has no driver")
            index, pin = driver
            cell, _, pins = self.instances[index]
            names, code = self._function(cell, pin)
            missing = [pins[name] for name in names if pins.get(name) not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: values[pins[name]] for name in names}
            values[top] = eval(code, {}, scope) & self.mask
            stack.pop()
        return values[net]
