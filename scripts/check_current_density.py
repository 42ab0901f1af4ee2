#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_current_density.py  Supply grid current density against the DC limit
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------- target
USE_LIMIT = 0.70
TARGET_C = 125.0

# The kit states its DC limits for 11 years at 105 C and gives none at
# 125 C.  They are derated by Black's equation with these assumed figures.
REFERENCE_C = 105.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_DBU = 20000
VIA_REACH_UM = 10.0
ARRAY_GAP_UM = 0.1


class CheckError(Exception):
    pass


def derating():
    kelvin = 273.15
    inverse = 1.0 / (TARGET_C + kelvin) - 1.0 / (REFERENCE_C + kelvin)
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * inverse)


# ---------------------------------------------------------------- LEF
class Lef:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.sizes = {}
        self.blocks = set()
        self.pins = defaultdict(lambda: defaultdict(list))


def read_lef(paths, lef):
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        block = None
        for number, text in enumerate(lines, 1):
            words = text.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            # LEF keywords are case-insensitive, and the kit writes "Via" and "ViaRULE".
            keyword = words[0].upper()
            if block is None:
                if ";" in words:
                    continue
                if keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = (keyword, words[0])
                elif keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY") and len(words) >= 2:
                    block = (keyword, words[1])
                    pin = None
                    if keyword == "LAYER":
                        lef.layers[words[1]] = {"type": None, "density": None}
                        lef.order.append(words[1])
                    elif keyword == "VIA":
                        lef.vias[words[1]] = {"rects": defaultdict(list)}
                        current_layer = None
                elif keyword != "END":
                    raise CheckError(f"{where}: cannot read '{' '.join(words)}'")
                continue
            kind, name = block
            if keyword == "END" and len(words) == 2 and words[1] == name:
                block = None
                continue
            words[0] = keyword
            if kind == "LAYER":
                layer = lef.layers[name]
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1] != "AVERAGE":
                        raise CheckError(f"{where}: DCCURRENTDENSITY given as a table, which is not read")
                    layer["density"] = float(words[2])
            elif kind == "VIA":
                if words[0] == "LAYER":
                    current_layer = words[1]
                elif words[0] == "RECT" and current_layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    lef.vias[name]["rects"][current_layer].append((x1, y1, x2, y2))
                elif words[0] in ("VIARULE", "POLYGON"):
                    raise CheckError(f"{where}: via {name} uses {words[0]}, which is not read")
            elif kind == "MACRO":
                if words[0] == "SIZE":
                    lef.sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1].upper() == "BLOCK":
                    lef.blocks.add(name)
                elif words[0] == "PIN":
                    pin, pin_layer = words[1], None
                elif words[0] == "OBS" or (words[0] == "END" and pin and words[1:2] == [pin]):
                    pin = None
                elif words[0] == "LAYER" and pin:
                    pin_layer = words[1]
                elif words[0] == "RECT" and pin and pin_layer:
                    if words[1] == "MASK":
                        del words[1:3]
                    lef.pins[name][pin].append((pin_layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "POLYGON" and pin and pin_layer:
                    lef.pins[name][pin].append((pin_layer, None))


# ---------------------------------------------------------------- DEF
class Def:
    def __init__(self):
        self.units = None
        self.vias = {}
        self.instances = []
        self.components = []
        self.macro_pins = []
        self.pins = defaultdict(list)
        self.wires = defaultdict(list)
        self.via_places = defaultdict(list)


def def_sections(path, wanted):
    """The statements of each wanted section, each a list of tokens."""
    sections = {name: [] for name in wanted}
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2:
                    section, tokens = words[0], []
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    sections["UNITS"] = int(words[3])
                continue
            if words[:2] == ["END", section]:
                sections[section] = split_statements(tokens)
                section = None
                continue
            tokens.extend(line.replace(";", " ; ").split())
    return sections


def split_statements(tokens):
    statements, statement = [], []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
    return statements


def read_box(words, index, where):
    """A box written as ( x1 y1 ) ( x2 y2 ) from words[index]."""
    part = words[index:index + 8]
    if len(part) != 8 or part[0] != "(" or part[3] != ")" or part[4] != "(" or part[7] != ")":
        raise CheckError(f"{where}: cannot read the box '{' '.join(part)}'")
    x1, y1, x2, y2 = (int(value) for value in (part[1], part[2], part[5], part[6]))
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}[orient]
    moved = [turn(x, y) for x, y in corners]
    xs, ys = [point[0] for point in moved], [point[1] for point in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def_vias(statements, design, lef):
    for words in statements:
        if not words or words[0] != "-":
            raise CheckError(f"DEF VIAS: cannot read '{' '.join(words[:6])}'")
        name, rects, fields = words[1], defaultdict(list), {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"DEF via {name}: cannot read '{words[index]}'")
            key = words[index + 1]
            if key == "RECT":
                rects[words[index + 2]].append(read_box(words, index + 3, f"DEF via {name}"))
                index += 11
                continue
            if key == "POLYGON":
                raise CheckError(f"DEF via {name}: POLYGON is not read")
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            fields[key] = words[index + 2:end]
            index = end
        if "VIARULE" in fields:
            rects = generated_via(name, fields)
        design.vias[name] = {"rects": rects}


def generated_via(name, fields):
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise CheckError(f"DEF via {name}: cannot read its rule parameters")
    if "PATTERN" in fields:
        raise CheckError(f"DEF via {name}: PATTERN is not read")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    rects = defaultdict(list)
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects[cut].append((x, y, x + cut_x, y + cut_y))
    rects[bottom].append((left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                          left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
    rects[top].append((left - top_x + offsets[2], low - top_y + offsets[3],
                       left + width + top_x + offsets[2], low + height + top_y + offsets[3]))
    return rects


def read_components(statements, design, lef):
    units = design.units
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"DEF COMPONENTS: cannot read '{' '.join(words[:6])}'")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            continue
        if words[2] not in lef.sizes:
            raise CheckError(f"no LEF gives the size of {words[2]}")
        width, height = (round(value * units) for value in lef.sizes[words[2]])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        design.instances.append((x, y, x + width, y + height))
        design.components.append((words[1], words[2], x, y, orient))


def read_macro_pins(design, lef, joined):
    """The supply pin shapes of the macros that the special net joins."""
    units = design.units
    for name, master, x, y, orient in design.components:
        if master not in lef.blocks:
            continue
        width, height = lef.sizes[master]
        frame = orient_box((0, 0, round(width * units), round(height * units)), orient)
        for pin in joined.get(name, set()) | joined.get("*", set()):
            for layer, rect in lef.pins[master].get(pin, []):
                if rect is None:
                    raise CheckError(f"pin {pin} of {master} has a POLYGON, which is not read")
                box = orient_box(tuple(round(value * units) for value in rect), orient)
                design.macro_pins.append((layer, (box[0] - frame[0] + x, box[1] - frame[1] + y,
                                                  box[2] - frame[0] + x, box[3] - frame[1] + y)))


def read_pins(statements, design, net):
    for words in statements:
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        ports, shapes = [], []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" and words[index - 1] == "+":
                if shapes:
                    ports.append(shapes)
                shapes = []
            elif word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                shapes.append([layer, read_box(words, index, f"DEF pin of {net}"), None])
                index += 8
                continue
            elif word in ("POLYGON", "VIA") and words[index - 1] == "+":
                raise CheckError(f"DEF pin of {net}: {word} shapes are not read")
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                for shape in shapes:
                    shape[2] = place
            index += 1
        if shapes:
            ports.append(shapes)
        for shapes in ports:
            for layer, box, place in shapes:
                if place is None:
                    raise CheckError(f"DEF pin of {net} on {layer} is not placed")
                x1, y1, x2, y2 = orient_box(box, place[2])
                design.pins[net].append((layer, (x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1])))


def read_special_net(statements, design, net, lef):
    wiring = None
    for words in statements:
        if len(words) >= 2 and words[0] == "-" and words[1] == net:
            wiring = words
    if wiring is None:
        raise CheckError(f"the DEF has no special net {net}")
    joined = defaultdict(set)
    index = 2
    while index < len(wiring) and wiring[index] != "+":
        if wiring[index] == "(":
            joined[wiring[index + 1]].add(wiring[index + 2])
        index += 1
    read_macro_pins(design, lef, joined)
    while index < len(wiring):
        if wiring[index] != "+":
            raise CheckError(f"DEF special net {net}: cannot read '{' '.join(wiring[index:index + 6])}'")
        key = wiring[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_paths(wiring, index, design, net, lef)
        elif key == "RECT":
            layer = wiring[index]
            design.wires[layer].append(read_box(wiring, index + 1, f"DEF special net {net}"))
            index += 9
        elif key in ("POLYGON", "VIA"):
            raise CheckError(f"DEF special net {net}: + {key} is not read")
        else:
            while index < len(wiring) and wiring[index] != "+":
                index += 1


def read_paths(words, index, design, net, lef):
    """One routing statement and its NEW parts; returns the index of the next '+'."""
    while True:
        layer, width = words[index], int(words[index + 1])
        index += 2
        point = None
        while index < len(words):
            token = words[index]
            if token == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "MASK":
                index += 2
            elif token == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    add_wire(design, layer, width, point, (x, y))
                point = (x, y)
                index = close + 1
            elif token in design.vias or token in lef.vias:
                if point is None:
                    raise CheckError(f"DEF special net {net}: via {token} without a point")
                index += 1
                places = [point]
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    places = [(point[0] + i * step_x, point[1] + j * step_y)
                              for i in range(count_x) for j in range(count_y)]
                    index += 7
                for place in places:
                    add_via(design, lef, token, place)
                others = [name for name in via_rects(design, lef, token)
                          if name != layer and lef.layers.get(name, {}).get("type") == "ROUTING"]
                layer = others[0]
            elif token in ("NEW", "+"):
                break
            else:
                raise CheckError(f"DEF special net {net}: cannot read '{' '.join(words[index:index + 6])}'")
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def add_wire(design, layer, width, start, end):
    half = width // 2
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    design.wires[layer].append((x1 - half, y1 - half, x2 + half, y2 + half))


def via_rects(design, lef, name):
    if name in design.vias:
        return design.vias[name]["rects"]
    units = design.units
    return {layer: [tuple(round(value * units) for value in box) for box in boxes]
            for layer, boxes in lef.vias[name]["rects"].items()}


def add_via(design, lef, name, place):
    rects = via_rects(design, lef, name)
    cut_layers = [layer for layer in rects if lef.layers.get(layer, {}).get("type") == "CUT"]
    metals = [layer for layer in rects if lef.layers.get(layer, {}).get("type") == "ROUTING"]
    if len(cut_layers) != 1 or len(metals) != 2:
        raise CheckError(f"via {name} does not join two metals through one cut layer")
    shifted = {layer: [(box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1])
                       for box in boxes] for layer, boxes in rects.items()}
    for layer in metals:
        design.wires[layer].extend(shifted[layer])
    bottom, top = sorted(metals, key=lef.order.index)
    via = {"name": name, "place": place, "cut": cut_layers[0], "cuts": len(rects[cut_layers[0]]),
           "bottom_boxes": shifted[bottom], "top_boxes": shifted[top]}
    design.via_places[(bottom, top)].append(via)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def via_arrays(design):
    """Vias of one layer pair whose metals touch, joined into one array.

    The analyser merges the nodes of such vias, so that one of its rows can
    stand for several vias in parallel.
    """
    gap = round(ARRAY_GAP_UM * design.units)
    arrays = []
    for pair, places in design.via_places.items():
        index = Index()
        for number, via in enumerate(places):
            via["box"] = bounds(via["bottom_boxes"] + via["top_boxes"])
            index.add(None, via["box"], number)
        parent = list(range(len(places)))

        def root(number):
            while parent[number] != number:
                parent[number] = parent[parent[number]]
                number = parent[number]
            return number

        for number, via in enumerate(places):
            box = via["box"]
            grown = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
            for other in index.near(None, ((grown[0] + grown[2]) // 2, (grown[1] + grown[3]) // 2),
                                    max(grown[2] - grown[0], grown[3] - grown[1])):
                near = places[other]["box"]
                if near[0] <= grown[2] and grown[0] <= near[2] and near[1] <= grown[3] and grown[1] <= near[3]:
                    parent[root(other)] = root(number)
        groups = defaultdict(list)
        for number, via in enumerate(places):
            groups[root(number)].append(via)
        for members in groups.values():
            box = bounds([via["box"] for via in members])
            arrays.append({"pair": pair, "cut": members[0]["cut"], "cuts": sum(via["cuts"] for via in members),
                           "vias": len(members), "box": box, "current": 0.0, "rows": 0,
                           "place": ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2),
                           "bottom_boxes": [item for via in members for item in via["bottom_boxes"]],
                           "top_boxes": [item for via in members for item in via["top_boxes"]]})
    return arrays


# ---------------------------------------------------------------- shape index
class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, box, item):
        for bin_x in range(box[0] // BIN_DBU, box[2] // BIN_DBU + 1):
            for bin_y in range(box[1] // BIN_DBU, box[3] // BIN_DBU + 1):
                self.bins[(key, bin_x, bin_y)].append((box, item))

    def near(self, key, point, reach):
        """Each item once whose box lies within reach of the point."""
        seen = {}
        x, y = point
        for bin_x in range(int(x - reach) // BIN_DBU, int(x + reach) // BIN_DBU + 1):
            for bin_y in range(int(y - reach) // BIN_DBU, int(y + reach) // BIN_DBU + 1):
                for box, item in self.bins.get((key, bin_x, bin_y), ()):
                    seen[id(item)] = item
        return seen.values()

    def at(self, key, point):
        x, y = point
        return [item for box, item in self.bins.get((key, x // BIN_DBU, y // BIN_DBU), ())
                if box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1]


def outside(point, boxes):
    """How far the point lies from the nearest of the boxes."""
    return min(math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))
               for box in boxes)


def flow_width(shapes, layer, nodes):
    """The width that the segment between the nodes flows through, or None."""
    sides = [shapes.at(layer, node) for node in nodes]
    common = [box for box in sides[0] if box in sides[1]]
    if common:
        return max(across(box, *nodes) for box in common)
    if sides[0] and sides[1]:
        return min(max(across(box, *nodes) for box in side) for side in sides)
    return None


def across(box, start, end):
    """The width of the box that a current from start to end flows through."""
    if start[1] == end[1] and start[0] != end[0]:
        return box[3] - box[1]
    if start[0] == end[0] and start[1] != end[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# ---------------------------------------------------------------- analysis
def analyse(net, table, design, lef, factor):
    units = design.units
    wires, vias, instances = Index(), Index(), Index()
    for layer, boxes in design.wires.items():
        for box in boxes:
            wires.add(layer, box, box)
    for layer, box in design.pins[net]:
        wires.add(layer, box, box)
    pins = Index()
    for layer, box in design.macro_pins:
        pins.add(layer, box, box)
    arrays = via_arrays(design)
    for array in arrays:
        vias.add(array["pair"], array["box"], array)
    for box in design.instances:
        instances.add(None, box, box)

    worst = {}
    terminals, terminal_worst = 0, 0.0
    taps = [{"layer": layer, "box": box, "current": 0.0} for layer, box in design.pins[net]]
    tap_index = Index()
    for tap in taps:
        tap_index.add(tap["layer"], tap["box"], tap)

    try:
        stream = open(table, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {table}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{table} lacks the column{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
        rows = 0
        for row in reader:
            rows += 1
            try:
                layers = (row["Node0 Layer"], row["Node1 Layer"])
                nodes = ((round(float(row["Node0 X location"]) * units), round(float(row["Node0 Y location"]) * units)),
                         (round(float(row["Node1 X location"]) * units), round(float(row["Node1 Y location"]) * units)))
                current = abs(float(row["Current"]))
            except (TypeError, ValueError):
                raise CheckError(f"{table} line {reader.line_num}: cannot read {list(row.values())}")
            if not math.isfinite(current):
                raise CheckError(f"{table} line {reader.line_num}: current {row['Current']}")
            for layer in layers:
                if layer not in lef.layers:
                    raise CheckError(f"{table} line {reader.line_num}: layer {layer} is not in the technology LEF")
                if lef.layers[layer]["density"] is None:
                    raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")

            # taps
            inside = [{id(tap) for tap in tap_index.at(layer, node)} for layer, node in zip(layers, nodes)]
            for tap in taps:
                if (id(tap) in inside[0]) != (id(tap) in inside[1]):
                    tap["current"] += current

            # wires, then the supply pins of macros
            if layers[0] == layers[1]:
                layer = layers[0]
                for kind, shapes in (("wire", wires), ("macro pin", pins)):
                    width = flow_width(shapes, layer, nodes)
                    if width:
                        capacity = lef.layers[layer]["density"] * 1e-3 * width / units * factor
                        note(worst, layer, kind, current / capacity, current / (width / units) * 1e3, nodes[0], units)
                        break
                if width:
                    continue
            else:
                # vias
                bottom, top = sorted(range(2), key=lambda side: lef.order.index(layers[side]))
                pair = (layers[bottom], layers[top])
                # The analyser joins a via to the nearest nodes of the metals on
                # either side, which can lie a few um outside the via.  A row goes to
                # the nearest via of its layers, and to every via tied for nearest.
                found = []
                for via in vias.near(pair, nodes[bottom], VIA_REACH_UM * units):
                    distance = (outside(nodes[bottom], via["bottom_boxes"])
                                + outside(nodes[top], via["top_boxes"]))
                    found.append((distance, id(via), via))
                if found:
                    nearest = min(found)[0]
                if found and nearest <= VIA_REACH_UM * units:
                    for distance, _, via in found:
                        if distance <= nearest + units // 100:
                            via["current"] += current
                            via["rows"] += 1
                    continue

            # cell and macro terminals
            if not any(instances.at(None, node) for node in nodes):
                raise CheckError(f"{table} line {reader.line_num}: segment {layers[0]} {nodes[0]} to "
                                 f"{layers[1]} {nodes[1]} lies on no wire, via, pin or instance of {net}")
            terminals += 1
            terminal_worst = max(terminal_worst, current)
    if rows == 0:
        raise CheckError(f"{table} holds no segment")

    # The LEF standard reads a cut layer's figure per um2, but the kit's figures
    # are its limits per via, so they are taken per cut.
    for via in arrays:
        if via["rows"]:
            limit = lef.layers[via["cut"]]["density"]
            if limit is None:
                raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {via['cut']}")
            per_cut = via["current"] / via["cuts"]
            note(worst, via["cut"], "via", per_cut / (limit * 1e-3 * factor), per_cut * 1e3, via["place"], units)
    for tap in taps:
        box = tap["box"]
        width = min(box[2] - box[0], box[3] - box[1])
        capacity = lef.layers[tap["layer"]]["density"] * 1e-3 * width / units * factor
        tap["use"] = tap["current"] / capacity
        tap["capacity"] = capacity
        tap["centre"] = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
    return worst, taps, terminals, terminal_worst, rows


def note(worst, layer, kind, use, density, place, units):
    entry = worst.setdefault((layer, kind), {"kind": kind, "use": -1.0, "count": 0})
    entry["count"] += 1
    if use > entry["use"]:
        entry.update(use=use, density=density, place=(place[0] / units, place[1] / units))


# ---------------------------------------------------------------- report
def report(net, worst, taps, terminals, terminal_worst, rows, lef, factor):
    print(f"{net}: {rows} segments")
    print(f"  {'layer':<10} {'kind':<9} {'items':>7} {'worst':>9} {'unit':<6} {'limit':>7} {'use':>7}  at (um)")
    for layer, kind in sorted(worst, key=lambda key: (lef.order.index(key[0]), key[1])):
        entry = worst[(layer, kind)]
        unit = "mA/cut" if kind == "via" else "mA/um"
        limit = lef.layers[layer]["density"] * factor
        print(f"  {layer:<10} {kind:<9} {entry['count']:>7} {entry['density']:>9.4f} {unit:<6} {limit:>7.3f} "
              f"{100 * entry['use']:>6.1f}%  ({entry['place'][0]:.2f}, {entry['place'][1]:.2f})")
    print(f"  {'tap':<10} {'layer':<10} {'at (um)':<20} {'current':>10} {'limit':>10} {'use':>7}")
    for tap in taps:
        centre = f"({tap['centre'][0]:.2f}, {tap['centre'][1]:.2f})"
        print(f"  {net:<10} {tap['layer']:<10} {centre:<20} {tap['current'] * 1e3:>7.3f} mA "
              f"{tap['capacity'] * 1e3:>7.3f} mA {100 * tap['use']:>6.1f}%")
    print(f"  taps together {sum(tap['current'] for tap in taps) * 1e3:.3f} mA")
    print(f"  not judged: {terminals} connections to the pins of cells, largest {terminal_worst * 1e3:.4f} mA")


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the DC limit")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv from the sign-off ir check")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the ir check analysed")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    arguments = parser.parse_args()

    factor = derating()
    print(f"Limit: {100 * USE_LIMIT:.0f}% of the DC limit at {TARGET_C:.0f} C, from DCCURRENTDENSITY "
          f"in {Path(arguments.lef[0]).name} (mA/um of width, mA per cut)")
    print(f"Assumed: the LEF figures hold for {REFERENCE_C:.0f} C (the kit's process specification), "
          f"derated to {TARGET_C:.0f} C by Black's equation with Ea {ACTIVATION_EV} eV and n {CURRENT_EXPONENT:g}, "
          f"factor {factor:.3f}")
    print("Assumed: the current of a via, or of an array of touching vias, is shared evenly by its cuts")
    try:
        lef = Lef()
        read_lef(arguments.lef, lef)
        missing = [name for name, layer in lef.layers.items()
                   if layer["type"] in ("ROUTING", "CUT") and layer["density"] is None
                   and re.match(r"(Metal|TopMetal|Via|TopVia)\d", name)]
        if missing:
            raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {', '.join(missing)}")
        tables = sorted(Path(arguments.ir).glob("*.current.csv"))
        if not tables:
            raise CheckError(f"no NET.current.csv in {arguments.ir}")
        sections = def_sections(arguments.layout, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        if not sections.get("UNITS"):
            raise CheckError(f"{arguments.layout} gives no UNITS DISTANCE MICRONS")
        overall = None
        for table in tables:
            net = table.name[:-len(".current.csv")]
            design = Def()
            design.units = sections["UNITS"]
            read_def_vias(sections["VIAS"], design, lef)
            read_components(sections["COMPONENTS"], design, lef)
            read_pins(sections["PINS"], design, net)
            read_special_net(sections["SPECIALNETS"], design, net, lef)
            worst, taps, terminals, terminal_worst, rows = analyse(net, table, design, lef, factor)
            if not taps:
                raise CheckError(f"{net} has no block pin in {arguments.layout}")
            report(net, worst, taps, terminals, terminal_worst, rows, lef, factor)
            items = [(entry["use"], f"{net} {entry['kind']} on {layer} at "
                      f"({entry['place'][0]:.2f}, {entry['place'][1]:.2f})") for (layer, _), entry in worst.items()]
            items += [(tap["use"], f"{net} tap at ({tap['centre'][0]:.2f}, {tap['centre'][1]:.2f})") for tap in taps]
            candidate = max(items)
            if overall is None or candidate[0] > overall[0]:
                overall = candidate
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"Worst: {100 * overall[0]:.1f}% ({overall[1]})")
    if overall[0] >= USE_LIMIT:
        print(f"FAIL: current density at {100 * overall[0]:.1f}% of the limit, over {100 * USE_LIMIT:.0f}%")
        return 1
    print(f"PASS: every strap, via and tap under {100 * USE_LIMIT:.0f}% of the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
