# ---------------------------------------------------------------------------
# eco_rule.py: the ECO drive rule's slew estimate, shared by the scripts
# ---------------------------------------------------------------------------

import os
import re

import numpy

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
LIMIT_NS = 1.0
INPUT_SLEW_NS = 0.3

# Wire on met2 to met4 with the kit's max rules, from the ECO's long nets,
# and the mux2 select pin that a tap most often reaches
WIRE_FF_PER_UM = 0.19
PIN_FF = 2.5

TABLE = re.compile(r'(rise|fall)_transition\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                   r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', re.S)
DELAY = re.compile(r'cell_(rise|fall)\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*'
                   r'index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', re.S)
CELL = re.compile(r'\n\s*cell \("?(sky130_fd_sc_hd__\w+)"?\)\s*\{')
AREA = re.compile(r'\barea\s*:\s*([\d.]+)')

_library = None
_tables = {}
_delays = {}
_starts = None


def _read():
    global _library, _starts
    if _library is None:
        _library = open(LIBRARY).read()
        _starts = {match.group(1): match.start() for match in CELL.finditer(_library)}
    return _library


def _section(cell):
    library = _read()
    if cell not in _starts:
        raise SystemExit(f"eco_rule: {cell} is not in the slow library")
    start = _starts[cell]
    end = library.find("\n    cell (", start + 10)
    return library[start:end if end > 0 else len(library)]


def transition(cell, load_pf):
    """Worst output transition (ns) of a cell at the load, for a 0.3 ns input."""
    if cell not in _tables:
        _tables[cell] = []
        for table in TABLE.finditer(_section(cell)):
            slews = [float(value) for value in table.group(2).split(",")]
            loads = [float(value) for value in table.group(3).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(4))]
            _tables[cell].append((slews, loads, rows))
        if not _tables[cell]:
            raise SystemExit(f"eco_rule: {cell} has no transition table")
    return max(numpy.interp(INPUT_SLEW_NS, slews, [numpy.interp(load_pf, loads, row) for row in rows])
               for slews, loads, rows in _tables[cell])


def area(cell):
    match = AREA.search(_section(cell))
    if not match:
        raise SystemExit(f"eco_rule: {cell} has no area")
    return float(match.group(1))


def variants(cell):
    """The drives of a cell's function, smallest first."""
    _read()
    match = re.match(r"(sky130_fd_sc_hd__\w+?)_(\d+)$", cell)
    if not match:
        return []
    family = match.group(1)
    found = []
    for name in _starts:
        other = re.match(re.escape(family) + r"_(\d+)$", name)
        if other:
            found.append((int(other.group(1)), name))
    return [name for _, name in sorted(found)]


def delay(cell, load_pf):
    """Least cell delay (ns) of a cell's arcs at the load, for a 0.3 ns input."""
    if cell not in _delays:
        _delays[cell] = []
        for table in DELAY.finditer(_section(cell)):
            slews = [float(value) for value in table.group(2).split(",")]
            loads = [float(value) for value in table.group(3).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(4))]
            _delays[cell].append((slews, loads, rows))
        if not _delays[cell]:
            raise SystemExit(f"eco_rule: {cell} has no delay table")
    return min(numpy.interp(INPUT_SLEW_NS, slews, [numpy.interp(load_pf, loads, row) for row in rows])
               for slews, loads, rows in _delays[cell])
