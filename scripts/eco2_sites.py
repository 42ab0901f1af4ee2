#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_sites.py  Free sites for the new cells of a change
# ----------------------------------------------------------------------------
"""Choose a site for each new cell of a change on a routed layout.

A site is taken from a run of fill cells.  It must be clear of the Metal1
wires and vias of every other net, and no Metal2 wire or via of another net
may cross one of its signal pins within half a track, because the route of
the change holds every other wire as it is.  Each cell takes the clear site
nearest to the cells that drive its inputs, so that the wires of the
changed nets start short, and no two cells share a site.
"""

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")
HALF_TRACK = 0.24
MARGIN = 0.2
RAIL = 0.35


def read_lef(path):
    sizes = {}
    pins = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro, pin = words[1], None
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and layer == "Metal1":
            pins.setdefault(macro, []).append(tuple(float(word) for word in words[1:5]))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return sizes, pins


def read_gates(path):
    cells = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words or words[0] == "sink":
            continue
        if words[0] != "cell" or len(words) < 5:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        inputs = [word.split("=", 1)[1] for word in words[4:]]
        cells.append({"name": words[1], "master": words[2], "output": words[3].split("=", 1)[1], "inputs": inputs})
    return cells


def def_name(text):
    return text.replace("\\", "")


def read_def(path, window):
    """Rows, fill cells, cell centres, net drivers and the Metal1 and Metal2
    shapes of regular nets inside the window, in um."""
    units = 1000.0
    rows = []
    fills = []
    places = {}
    masters = {}
    connections = {}
    shapes = {"Metal1": [], "Metal2": []}
    x_low, y_low, x_high, y_high = window
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
            continue
        if stripped.startswith("ROW "):
            words = stripped.split()
            rows.append((int(words[3]) / units, int(words[4]) / units, words[5],
                         int(words[7]), int(words[11]) / units))
            continue
        if re.match(r"^(COMPONENTS|NETS) ", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if not match:
                continue
            name, master = def_name(match.group(1)), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            places[name] = (x, y)
            masters[name] = master
            if FILL.match(master):
                fills.append((y, x, master))
            continue
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            continue
        net = def_name(match.group(1))
        head, _, wiring = text.partition(" + ROUTED ")
        connections[net] = [(def_name(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for piece in re.split(r"\bNEW\b", wiring):
            found = re.match(r"\s*(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(.*)", piece)
            if not found:
                continue
            layer, x, y, rest = found.group(1), int(found.group(2)) / units, int(found.group(3)) / units, found.group(4)
            if not (x_low <= x <= x_high and y_low <= y <= y_high):
                continue
            end = re.match(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", rest)
            rect = re.match(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            via = re.match(r"(Via\d)\w*", rest)
            if end:
                x_end = x if end.group(1) == "*" else int(end.group(1)) / units
                y_end = y if end.group(2) == "*" else int(end.group(2)) / units
                if layer in shapes:
                    shapes[layer].append((net, min(x, x_end) - 0.1, min(y, y_end) - 0.1,
                                          max(x, x_end) + 0.1, max(y, y_end) + 0.1))
            elif rect:
                left, bottom, right, top = (int(value) / units for value in rect.groups())
                if layer in shapes:
                    shapes[layer].append((net, x + left, y + bottom, x + right, y + top))
            if via:
                cut = via.group(1)
                for touched in {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2",)}.get(cut, ()):
                    shapes[touched].append((net, x - 0.25, y - 0.25, x + 0.25, y + 0.25))
    return units, rows, fills, places, masters, connections, shapes


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


class Grid:
    """Boxes bucketed by 10 um squares."""

    def __init__(self, boxes):
        self.buckets = {}
        for box in boxes:
            for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
                for row in range(int(box[1] // 10), int(box[3] // 10) + 1):
                    self.buckets.setdefault((column, row), []).append(box)

    def hits(self, box):
        for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for row in range(int(box[1] // 10), int(box[3] // 10) + 1):
                if any(overlaps(box, other) for other in self.buckets.get((column, row), ())):
                    return True
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reach", type=float, default=80.0, help="search distance from the drivers, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, pin_rects = read_lef(args.lef)
    cells = read_gates(args.gates)

    # A first pass finds the drivers, a second reads the wires around them.
    _, _, _, places, masters, connections, _ = read_def(args.def_path, (0, 0, -1, -1))
    output_pins = {"Q", "Q_N", "X", "Y"}
    new_nets = {cell["output"]: cell for cell in cells}
    for cell in cells:
        anchors = []
        for net in cell["inputs"]:
            if net in new_nets:
                continue
            if net not in connections:
                sys.exit(f"cell {cell['name']}: net {net} is not in the layout")
            anchors += [places[inst] for inst, pin in connections[net] if pin in output_pins and inst in places]
        if not anchors:
            sys.exit(f"cell {cell['name']}: no placed driver")
        cell["anchors"] = anchors
    xs = [x for cell in cells for x, _ in cell["anchors"]]
    ys = [y for cell in cells for _, y in cell["anchors"]]
    window = (min(xs) - args.reach, min(ys) - args.reach, max(xs) + args.reach, max(ys) + args.reach)
    units, rows, fills, places, masters, connections, shapes = read_def(args.def_path, window)

    # ---------------------------------------------------------------- fill runs
    fill_width = {master: sizes[master][0] for _, _, master in fills}
    runs = []
    for y, x, master in sorted(fills):
        width = fill_width[master]
        if runs and runs[-1][0] == y and abs(runs[-1][2] - x) < 1e-6:
            runs[-1][2] = x + width
        else:
            runs.append([y, x, x + width])
    row_of = {round(row[1], 3): row for row in rows}

    # ---------------------------------------------------------------- sites
    metal1 = Grid([shape[1:] for shape in shapes["Metal1"]])
    metal2 = Grid([shape[1:] for shape in shapes["Metal2"]])
    taken = []
    chosen = []
    for cell in cells:
        width, height = sizes[cell["master"]]
        step = 0.48
        cell["anchors"] += [new_nets[net]["site"] for net in cell["inputs"] if net in new_nets and "site" in new_nets[net]]
        best = None
        for y, start, end in runs:
            if not (window[1] <= y <= window[3]) or end - start < width - 1e-6:
                continue
            row = row_of.get(round(y, 3))
            if row is None:
                continue
            orient = row[2]
            x = start
            while x + width <= end + 1e-6:
                if window[0] <= x <= window[2]:
                    centre = (x + width / 2, y + height / 2)
                    cost = sum(abs(centre[0] - ax) + abs(centre[1] - ay) for ax, ay in cell["anchors"])
                    if best is None or cost < best[0] - 1e-9:
                        body = (x - MARGIN, y + RAIL, x + width + MARGIN, y + height - RAIL)
                        if any(overlaps(body, box) for box in taken):
                            x += step
                            continue
                        if metal1.hits(body):
                            x += step
                            continue
                        pins = []
                        for left, bottom, right, top in pin_rects[cell["master"]]:
                            if orient == "FS":
                                bottom, top = height - top, height - bottom
                            pins.append((x + left - HALF_TRACK, y + bottom, x + right + HALF_TRACK, y + top))
                        if any(metal2.hits(pin) for pin in pins):
                            x += step
                            continue
                        best = (cost, x, y, orient)
                x += step
        if best is None:
            sys.exit(f"cell {cell['name']}: no clear site within {args.reach} um of its drivers")
        cost, x, y, orient = best
        taken.append((x, y, x + width, y + height))
        cell["site"] = (x + width / 2, y + height / 2)
        reach = max(abs(x + width / 2 - ax) + abs(y + height / 2 - ay) for ax, ay in cell["anchors"])
        chosen.append((cell["name"], cell["master"], x, y, orient, reach))

    with open(args.out, "w") as listing:
        listing.write(f"# Generated by scripts/eco2_sites.py from {args.gates} on {args.def_path}; do not edit.\n")
        listing.write(f"# {'cell':<22} {'master':<16} {'x_dbu':>9} {'y_dbu':>9} orient reach_um\n")
        for name, master, x, y, orient, reach in chosen:
            listing.write(f"{name:<24} {master:<16} {round(x * units):9d} {round(y * units):9d} {orient:<6} {reach:8.1f}\n")
    for name, master, x, y, orient, reach in chosen:
        print(f"{name:<24} {x:9.2f} {y:9.2f} {orient:<3} reach {reach:6.1f} um")


if __name__ == "__main__":
    main()
