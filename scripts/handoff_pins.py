# ---------------------------------------------------------------------------
# handoff_pins.py: pins of the hand-off LEF, pin order and GDS
# ---------------------------------------------------------------------------
#
# $PYTHON_EXE scripts/handoff_pins.py HANDOFF_DIR RESULTS_FILE
#
# Needs the klayout module. Exits 1 on any difference.

import csv
import os
import sys

import pya

TOP = "lyssa_cabac"
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.tech/klayout/tech/sky130A.map")
METALS = ("li1", "met1", "met2", "met3", "met4", "met5")

# Positions may differ by this much (um), which covers the pin order
# file's three decimals.
TOLERANCE = 0.005
DBU = 0.001
SLACK = round(TOLERANCE / DBU)

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  pins: {text}")


def read_layer_map(path):
    pin, drawing, label = {}, {}, {}
    boundary = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit():
                continue
            name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
            if name == "DIEAREA":
                boundary = (layer, datatype)
            elif name == "NAME":
                label[purposes[0].split("/")[0]] = (layer, datatype)
            elif set(purposes) == {"LEFPIN", "PIN"}:
                pin[name] = (layer, datatype)
            elif "NET" in purposes:
                drawing[name] = (layer, datatype)
    return pin, drawing, label, boundary


def read_lef(path):
    words = []
    with open(path) as source:
        for line in source:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())

    def statement(index):
        end = words.index(";", index)
        return words[index:end], end + 1

    macro = {"size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
    index = words.index("MACRO")
    if words[index + 1] != TOP:
        raise ValueError(f"first macro is {words[index + 1]}, not {TOP}")
    index += 2
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == TOP:
            break
        if word == "SIZE":
            fields, index = statement(index)
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif word == "ORIGIN":
            fields, index = statement(index)
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif word == "FOREIGN":
            fields, index = statement(index)
            macro["foreign"] = fields[1:]
        elif word == "OBS":
            index = words.index("END", index) + 1
        elif word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                word = words[index]
                if word in ("PORT", "END"):
                    index += 1
                    continue
                fields, index = statement(index)
                if word == "DIRECTION":
                    pin["direction"] = fields[1].lower()
                elif word == "USE":
                    pin["use"] = fields[1]
                elif word == "LAYER":
                    layer = fields[1]
                elif word == "RECT":
                    numbers = [float(value) for value in fields[1:] if value != "MASK"][-4:]
                    pin["rects"].append((layer, *numbers))
                elif word == "POLYGON":
                    raise ValueError(f"pin {name} has a polygon, which this check does not read")
            index += 2
            macro["pins"][name] = pin
        else:
            _, index = statement(index)
    return macro


def dbu(value):
    return round(value / DBU)


def centre(boxes):
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def nearest_edge(x, y, width, height):
    gaps = {"north": height - y, "east": width - x, "south": y, "west": x}
    return min(gaps, key=gaps.get)


def touches(box, edge, width, height):
    x0, y0, x1, y1 = box
    return {"north": y1 == height, "east": x1 == width, "south": y0 == 0, "west": x0 == 0}[edge]


def near(first, second):
    return all(abs(a - b) <= SLACK for a, b in zip(first, second))


def main():
    folder, results = sys.argv[1], sys.argv[2]
    pin_layers, drawing_layers, label_layers, boundary_layer = read_layer_map(LAYER_MAP)
    for name in ("met2", "met3", "met5"):
        if name not in pin_layers or name not in label_layers or name not in drawing_layers:
            fail(f"layer map {LAYER_MAP} has no pin, label or drawing layer for {name}")
    if boundary_layer is None:
        fail(f"layer map {LAYER_MAP} has no boundary layer")

    # LEF
    macro = read_lef(os.path.join(folder, f"{TOP}.lef"))
    width, height = macro["size"]
    die = (dbu(width), dbu(height))
    if macro["origin"] != (0.0, 0.0):
        fail(f"LEF origin is {macro['origin']}, not 0 0")
    if macro["foreign"] not in ([TOP], [TOP, "0", "0"]):
        fail(f"LEF foreign is {' '.join(macro['foreign'] or [])}, not {TOP} 0 0")
    lef = {}
    for name, pin in macro["pins"].items():
        if not pin["rects"]:
            fail(f"LEF pin {name} has no shape")
            continue
        boxes = [tuple(dbu(value) for value in rect[1:]) for rect in pin["rects"]]
        lef[name] = {
            "direction": pin["direction"],
            "use": pin["use"],
            "layers": {rect[0] for rect in pin["rects"]},
            "shapes": [(rect[0], box) for rect, box in zip(pin["rects"], boxes)],
            "centre": centre(boxes),
        }

    # pin order
    order = {}
    with open(os.path.join(folder, f"{TOP}_pins.csv"), newline="") as source:
        reader = csv.reader(source)
        header = next(reader)
        if header != ["pin", "direction", "edge", "layer", "x_um", "y_um"]:
            fail(f"pin order header is {','.join(header)}")
        for row in reader:
            if len(row) != 6:
                fail(f"pin order row {row} has {len(row)} fields")
                continue
            name, direction, edge, layer, x, y = row
            if name in order:
                fail(f"pin {name} is listed twice in the pin order")
            order[name] = {"direction": direction, "edge": edge, "layer": layer, "centre": (dbu(float(x)), dbu(float(y)))}

    for name in sorted(set(lef) - set(order)):
        fail(f"pin {name} is in the LEF, not in the pin order")
    for name in sorted(set(order) - set(lef)):
        fail(f"pin {name} is in the pin order, not in the LEF")
    moved = 0
    for name in sorted(set(lef) & set(order)):
        pin, row = lef[name], order[name]
        if pin["direction"] != row["direction"]:
            fail(f"pin {name}: LEF direction {pin['direction']}, pin order {row['direction']}")
        if row["layer"] not in pin["layers"]:
            fail(f"pin {name}: LEF layer {'/'.join(sorted(pin['layers']))}, pin order {row['layer']}")
        if not near(pin["centre"], row["centre"]):
            moved += 1
            fail(f"pin {name}: LEF centre ({pin['centre'][0] * DBU:.3f}, {pin['centre'][1] * DBU:.3f}), "
                 f"pin order ({row['centre'][0] * DBU:.3f}, {row['centre'][1] * DBU:.3f}) um")
        edge = nearest_edge(*pin["centre"], *die)
        if edge != row["edge"]:
            fail(f"pin {name}: LEF shapes nearest the {edge} edge, pin order {row['edge']}")
        if pin["use"] == "SIGNAL" and not any(touches(box, row["edge"], *die) for _, box in pin["shapes"]):
            fail(f"pin {name}: no LEF shape on the {row['edge']} edge")

    # GDS
    layout = pya.Layout()
    layout.read(os.path.join(folder, f"{TOP}.gds"))
    if abs(layout.dbu - DBU) > 1e-9:
        fail(f"GDS database unit is {layout.dbu} um")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells are {', '.join(tops)}, not {TOP}")
    cell = layout.cell(TOP)
    if cell is None:
        fail(f"GDS has no cell {TOP}")
        return finish(results, lef, order, width, height)

    # size
    boundary = pya.Region(cell.shapes(layout.layer(*boundary_layer))).bbox()
    extent = cell.bbox()
    wanted = pya.Box(0, 0, *die)
    if boundary.empty():
        fail(f"GDS has no boundary on {boundary_layer[0]}/{boundary_layer[1]}")
    elif not near((boundary.left, boundary.bottom, boundary.right, boundary.top), (0, 0, *die)):
        fail(f"GDS boundary {boundary.to_dtype(layout.dbu)}, LEF size {width} x {height} um")
    if not wanted.contains(extent.p1) or not wanted.contains(extent.p2):
        fail(f"GDS extent {extent.to_dtype(layout.dbu)} is larger than the LEF size {width} x {height} um")

    # labels
    labels = {}
    for metal in METALS:
        if metal not in label_layers:
            continue
        for shape in cell.shapes(layout.layer(*label_layers[metal])).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((metal, text.x, text.y))

    # pin shapes and their copies
    shapes = []
    uncovered = 0
    for metal in METALS:
        if metal not in pin_layers:
            continue
        pins = pya.Region(cell.shapes(layout.layer(*pin_layers[metal])))
        for polygon in pins.each():
            box = polygon.bbox()
            if not polygon.is_box():
                fail(f"GDS pin shape on {metal} at {box.to_dtype(layout.dbu)} is not a rectangle")
            shapes.append((metal, (box.left, box.bottom, box.right, box.top)))
        if metal in drawing_layers and not pins.is_empty():
            drawn = pya.Region(cell.shapes(layout.layer(*drawing_layers[metal])))
            uncovered += (pins - drawn).count()
    if uncovered:
        fail(f"{uncovered} GDS pin shapes have no copy on the drawing datatype")

    for name in sorted(set(labels) - set(lef)):
        fail(f"GDS label {name} is not a LEF pin")
    for name in sorted(set(lef) - set(labels)):
        fail(f"pin {name} has no GDS label")

    matched = set()
    for name in sorted(lef):
        pin = lef[name]
        for layer, box in pin["shapes"]:
            found = [index for index, (metal, shape) in enumerate(shapes) if metal == layer and near(box, shape)]
            if found:
                matched.update(found)
            else:
                fail(f"pin {name}: LEF shape on {layer} at ({box[0] * DBU:.3f}, {box[1] * DBU:.3f}, "
                     f"{box[2] * DBU:.3f}, {box[3] * DBU:.3f}) has no GDS pin shape")
        for metal, x, y in labels.get(name, []):
            inside = any(layer == metal and box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK
                         for layer, box in pin["shapes"])
            if not inside:
                fail(f"pin {name}: GDS label on {metal} at ({x * DBU:.3f}, {y * DBU:.3f}) lies on no LEF shape of the pin")
        if name in order and name in labels:
            gds_boxes = [shape for index, (metal, shape) in enumerate(shapes)
                         if any(metal == layer and near(box, shape) for layer, box in pin["shapes"])]
            if gds_boxes:
                x, y = centre(gds_boxes)
                if not near((x, y), order[name]["centre"]):
                    fail(f"pin {name}: GDS centre ({x * DBU:.3f}, {y * DBU:.3f}), pin order "
                         f"({order[name]['centre'][0] * DBU:.3f}, {order[name]['centre'][1] * DBU:.3f}) um")
                if nearest_edge(x, y, *die) != order[name]["edge"]:
                    fail(f"pin {name}: GDS shapes nearest the {nearest_edge(x, y, *die)} edge, "
                         f"pin order {order[name]['edge']}")
    for index, (metal, shape) in enumerate(shapes):
        if index not in matched:
            names = [name for name, places in labels.items() for label_metal, x, y in places
                     if label_metal == metal and shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]
            fail(f"GDS pin shape on {metal} at ({shape[0] * DBU:.3f}, {shape[1] * DBU:.3f}, {shape[2] * DBU:.3f}, "
                 f"{shape[3] * DBU:.3f}) labelled {'/'.join(names) or 'nothing'} is no LEF pin shape")

    signal = sum(1 for pin in lef.values() if pin["use"] == "SIGNAL")
    print(f"pins: {len(lef)} in the LEF ({signal} signal), {len(order)} in the pin order, {len(labels)} labelled "
          f"and {len(shapes)} pin shapes in the GDS, {moved} moved")
    print(f"size: LEF {width} x {height} um, GDS boundary {boundary.to_dtype(layout.dbu)}, "
          f"extent {extent.to_dtype(layout.dbu)}")
    return finish(results, lef, order, width, height)


def finish(results, lef, order, width, height):
    status = "fail" if failures else "pass"
    figure = f"{len(lef)} LEF pins, {len(order)} in the pin order, size {width} x {height} um"
    if failures:
        figure += f", {len(failures)} differences"
    with open(results, "w") as channel:
        channel.write(f"pins\t{status}\t{figure}\n")
    print(f"handoff_pins: {status}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
