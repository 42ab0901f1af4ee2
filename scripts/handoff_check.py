#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py  Hand-off views against each other and sign-off
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

SLACK_SHARE = 0.02
SUPPLY_NETS = ("VDD", "VSS")


class Failures(list):
    def add(self, text):
        print(f"FAIL: {text}")
        self.append(text)


# ---------------------------------------------------------------- readers
def read_lef(path, top):
    """Pins of the macro: name -> direction, use and (layer, box) shapes."""
    pins = {}
    macro = pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            name = words[1]
        elif words[0] == "END" and pin is not None and words[1:2] == [name]:
            pin = layer = None
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


def read_ports(path):
    """Every bit of every port of the netlist's module, with its direction."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    for line in Path(path).read_text().splitlines():
        match = declaration.match(line)
        if not match:
            if line.startswith("endmodule"):
                break
            continue
        direction, msb, lsb, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def read_layer_map(path):
    """GDS layer and datatype of each metal's labels and pin shapes."""
    labels, shapes = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[(int(words[2]), int(words[3]))] = words[1][:-len("/PIN")]
        elif words[1] == "PIN,LEFPIN":
            shapes[words[0]] = (int(words[2]), int(words[3]))
    return labels, shapes


def read_gds_pins(path, label_layers, shape_layers):
    """Labels of the top cell as (name, layer, x, y), and pin shapes by layer."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    labels, shapes = [], {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in label_layers:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.text
                labels.append((text.string, label_layers[key], text.x * layout.dbu, text.y * layout.dbu))
        for layer, pin_key in shape_layers.items():
            if key == pin_key:
                shapes[layer] = kdb.Region(top.shapes(index))
    return top.name, layout.dbu, labels, shapes


def read_lef_size(path, top):
    """Width and height of the macro, or None."""
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == top and words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
    return None


def read_die(path):
    """Die width and height of a DEF, in um."""
    scale = None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"] and scale:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            xs, ys = numbers[0::2], numbers[1::2]
            return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale
        elif words[:1] == ["COMPONENTS"]:
            break
    return None


def read_taps(path):
    """Tap table of the floorplan: (net, (x1, y1, x2, y2)) in um."""
    taps = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and words[0] in SUPPLY_NETS:
            taps.append((words[0], tuple(float(value) for value in words[3:7])))
    return taps


def read_pin_orders(paths):
    """(file, pin, layer) in listed order; the header names the layer's column."""
    entries = []
    for path in paths:
        column = 3
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["order"] and "layer" in words:
                column = words.index("layer")
            elif words and words[0].isdigit():
                entries.append((Path(path).name, words[1], words[column]))
    return entries


def read_positions(paths):
    """Pin centre along the edge, by pin, from the files that give position_um."""
    positions = {}
    for path in paths:
        column = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["order"]:
                column = words.index("position_um") if "position_um" in words else None
            elif column is not None and words and words[0].isdigit():
                positions[words[1]] = (Path(path).stem.split("_")[-1], float(words[column]))
    return positions


def inside(point, box, margin=0.001):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------- pins
def check_pins(arguments, failures):
    pins = read_lef(arguments.lef, arguments.top)
    if not pins:
        failures.add(f"{arguments.lef} holds no pins of {arguments.top}")
        return
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ports = read_ports(arguments.netlist)
    physical = read_ports(arguments.physical_netlist)

    # abstract against the netlists
    for name in sorted(set(ports) - set(signal)):
        failures.add(f"port {name} of {Path(arguments.netlist).name} is no signal pin of the abstract")
    for name in sorted(set(signal) - set(ports)):
        failures.add(f"pin {name} of the abstract is no port of {Path(arguments.netlist).name}")
    for name in sorted(set(signal) & set(ports)):
        if signal[name]["direction"] != ports[name]:
            failures.add(f"pin {name} is {signal[name]['direction']} in the abstract, {ports[name]} in the netlist")
    if set(physical) != set(pins):
        failures.add(f"{Path(arguments.physical_netlist).name} has ports {sorted(set(physical) ^ set(pins))[:10]} "
                     f"where the abstract differs")
    print(f"  abstract       {len(signal)} signal pins, {len(pins) - len(signal)} supply pins")
    print(f"  netlists       {len(ports)} ports, {len(physical)} with the supplies")

    # abstract against the GDS labels
    label_layers, shape_layers = read_layer_map(arguments.layer_map)
    top, dbu, labels, shapes = read_gds_pins(arguments.gds, label_layers, shape_layers)
    if top != arguments.top:
        failures.add(f"the GDS top cell is {top}, not {arguments.top}")
    by_name = defaultdict(list)
    for name, layer, x, y in labels:
        by_name[name].append((layer, x, y))
    signal_labels = {name for name in by_name if name not in SUPPLY_NETS}
    for name in sorted(set(signal) - signal_labels):
        failures.add(f"pin {name} of the abstract has no label in the GDS")
    for name in sorted(signal_labels - set(signal)):
        failures.add(f"the GDS labels {name}, which is no signal pin of the abstract")
    placed = 0
    for name, entries in sorted(by_name.items()):
        if name not in pins:
            continue
        for layer, x, y in entries:
            boxes = [box for pin_layer, box in pins[name]["shapes"] if pin_layer == layer]
            if not any(inside((x, y), box) for box in boxes):
                failures.add(f"the GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) lies on no {layer} shape "
                             f"of its pin in the abstract")
                continue
            region = shapes.get(layer)
            point = kdb.Box(round(x / dbu), round(y / dbu), round(x / dbu), round(y / dbu))
            if region is None or region.interacting(kdb.Region(point.enlarged(1, 1))).is_empty():
                failures.add(f"the GDS label {name} on {layer} stands on no pin shape")
                continue
            placed += 1
    for net in SUPPLY_NETS:
        taps = len([shape for shape in pins.get(net, {"shapes": []})["shapes"]])
        if len(by_name.get(net, [])) != taps or taps != 5:
            failures.add(f"{net} has {taps} taps in the abstract and {len(by_name.get(net, []))} labels in the GDS, "
                         f"not 5 each")
    print(f"  GDS labels     {len(labels)}, {placed} on their pin's layer and shape")

    # pin orders against the abstract
    entries = read_pin_orders(arguments.pin_orders)
    listed = defaultdict(list)
    for file, name, layer in entries:
        listed[name].append((file, layer))
    for name in sorted(set(signal) - set(listed)):
        failures.add(f"pin {name} is in no pin order file")
    for name, places in sorted(listed.items()):
        if name not in signal:
            failures.add(f"{places[0][0]} lists {name}, which is no signal pin of the abstract")
        elif len(places) > 1:
            failures.add(f"{name} is listed {len(places)} times in the pin orders")
        elif places[0][1] not in {layer for layer, box in signal[name]["shapes"]}:
            failures.add(f"{places[0][0]} gives {name} on {places[0][1]}, the abstract on another layer")
    print(f"  pin orders     {len(entries)} pins in {len(arguments.pin_orders)} files")

    # each abstract pin on its edge, at the position that its order file gives
    size = read_lef_size(arguments.lef, arguments.top)
    positions = read_positions(arguments.pin_orders)
    placed = 0
    for name, (edge, position) in sorted(positions.items()):
        if name not in signal or size is None:
            continue
        on_edge = []
        for layer, (x1, y1, x2, y2) in signal[name]["shapes"]:
            touches = {"west": abs(x1) < 0.001, "east": abs(x2 - size[0]) < 0.001,
                       "north": abs(y2 - size[1]) < 0.001, "south": abs(y1) < 0.001}[edge]
            centre = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            if touches and abs(centre - position) < 0.005:
                on_edge.append(layer)
        if not on_edge:
            failures.add(f"pin {name} of the abstract is not on the {edge} edge at {position:.3f} um, "
                         f"where its pin order places it")
        else:
            placed += 1
    print(f"  pin places     {placed} of {len(positions)} abstract pins on the edge and position of their order")

    # each edge in the release's order, on the release's layer
    released = {Path(path).name: path for path in arguments.released_orders}
    for path in arguments.pin_orders:
        name = Path(path).name
        if name not in released:
            failures.add(f"no released pin order for {name}")
            continue
        ours = [(pin, layer) for file, pin, layer in read_pin_orders([path])]
        theirs = [(pin, layer) for file, pin, layer in read_pin_orders([released[name]])]
        if ours != theirs:
            first = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]),
                         min(len(ours), len(theirs)))
            failures.add(f"{name} departs from the released order at position {first + 1}: "
                         f"{ours[first] if first < len(ours) else 'end'} against "
                         f"{theirs[first] if first < len(theirs) else 'end'}")
    print(f"  released order {len(arguments.released_orders)} edges compared")

    # supply taps at the floorplan's coordinates
    taps = read_taps(arguments.taps)
    if len(taps) != 10:
        failures.add(f"{arguments.taps} lists {len(taps)} taps, not 10")
    drawn = {(net, tuple(round(value, 2) for value in box)) for net in SUPPLY_NETS
             for layer, box in pins.get(net, {"shapes": []})["shapes"]}
    listed = {(net, tuple(round(value, 2) for value in box)) for net, box in taps}
    for net, box in sorted(listed - drawn):
        failures.add(f"the {net} tap at {box} of the tap table is no {net} pin shape of the abstract")
    for net, box in sorted(drawn - listed):
        failures.add(f"the abstract's {net} pin shape at {box} is not in the tap table")
    print(f"  supply taps    {len(listed & drawn)} of {len(listed)} at the tap table's coordinates")

    # outline
    size, die = read_lef_size(arguments.lef, arguments.top), read_die(arguments.layout)
    if size is None or die is None:
        failures.add(f"no SIZE of {arguments.top} in the abstract or no DIEAREA in {arguments.layout}")
    elif max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.001:
        failures.add(f"the abstract is {size[0]:.3f} x {size[1]:.3f} um, the die {die[0]:.3f} x {die[1]:.3f} um")
    else:
        print(f"  outline        {size[0]:.2f} x {size[1]:.2f} um, as the die")


# ---------------------------------------------------------------- release it replaces
def view_lines(path):
    """Lines of a view without comments, blank lines and spacing."""
    lines = []
    for line in Path(path).read_text().splitlines():
        text = " ".join(line.split("#", 1)[0].split())
        if text:
            lines.append(text)
    return lines


def abstract_lines(path):
    """The abstract's lines with its PIN blocks in name order.  The writer
    lists the pins in the database's order, which a database read back from
    DEF changes, so the order alone is no difference."""
    lines = view_lines(path)
    head, pins, tail = [], {}, []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "PIN":
            end = f"END {words[1]}"
            stop = index
            while stop < len(lines) and lines[stop] != end:
                stop += 1
            if stop == len(lines):
                raise ValueError(f"{path}: PIN {words[1]} has no {end}")
            if words[1] in pins:
                raise ValueError(f"{path}: PIN {words[1]} twice")
            pins[words[1]] = lines[index:stop + 1]
            index = stop + 1
            continue
        (tail if pins else head).append(lines[index])
        index += 1
    return head + [line for name in sorted(pins) for line in pins[name]] + tail


def check_base(arguments, failures):
    """The abstract and pin orders against those of the release that this
    one replaces; a difference passes only if an allowed text is in it."""
    import difflib

    pairs = [(arguments.base_abstract, arguments.lef)]
    base_orders = {Path(path).name: path for path in arguments.base_orders}
    for path in arguments.pin_orders:
        if Path(path).name not in base_orders:
            failures.add(f"no pin order {Path(path).name} of the replaced release")
            continue
        pairs.append((base_orders[Path(path).name], path))
    for old, new in pairs:
        allowed = listed = 0
        read = abstract_lines if new == arguments.lef else view_lines
        try:
            diff = list(difflib.unified_diff(read(old), read(new), lineterm="", n=0))
        except ValueError as error:
            failures.add(str(error))
            continue
        for line in diff:
            if line.startswith(("---", "+++", "@@")):
                continue
            listed += 1
            if any(text in line for text in arguments.allow_difference):
                allowed += 1
                print(f"  allowed        {Path(new).name}: {line[:100]}")
            else:
                failures.add(f"{Path(new).name} differs from the replaced release: {line[:100]}")
        print(f"  replaced       {Path(new).name} against {old}: {listed} lines differ, {allowed} allowed")


def check_change_list(arguments, failures):
    """Sections and counts of the change list, its spares in the layout and
    its mask layers among the metal layers of the layer map."""
    before = len(failures)
    sections = {}
    current = None
    for line in Path(arguments.change_list).read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        heading = re.fullmatch(r"(.+?):\s*(\d+)", text)
        if heading:
            current = heading.group(1)
            sections[current] = (int(heading.group(2)), [])
        elif current is None:
            failures.add(f"{arguments.change_list}: {text!r} stands before the first section")
        else:
            sections[current][1].append(text.split())
    wanted = {"Spare cells used": ["instance", "master", "pin", "net", "gate"], "Nets rerouted": ["net", "cause"],
              "Mask layers that differ": ["layer", "gds", "shapes", "area_um2", "texts"]}
    for name, header in wanted.items():
        if name not in sections:
            failures.add(f"{arguments.change_list} has no section {name!r}")
            continue
        count, rows = sections[name]
        if not rows or rows[0] != header:
            failures.add(f"section {name!r} of the change list does not start with {' '.join(header)}")
            continue
        rows = rows[1:]
        if any(len(row) != len(header) for row in rows):
            failures.add(f"section {name!r} of the change list holds a row without {len(header)} fields")
        number = len({row[0] for row in rows}) if name == "Spare cells used" else len(rows)
        if number != count:
            failures.add(f"section {name!r} of the change list gives {count} and lists {number}")
        sections[name] = rows
    if len(failures) > before:
        return

    components = set()
    with open(arguments.layout) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                components.add(line.split()[1])
    spares = sorted({row[0] for row in sections["Spare cells used"]})
    for name in spares:
        if name not in components:
            failures.add(f"the change list's spare {name} is no component of {arguments.layout}")
    metal = set()
    for line in Path(arguments.layer_map).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[2].isdigit() and not line.startswith("#") \
                and re.fullmatch(r"(Metal\d|TopMetal\d|Via\d|TopVia\d)", words[0]):
            metal.add(int(words[2]))
    for row in sections["Mask layers that differ"]:
        if int(row[1].split("/")[0]) not in metal:
            failures.add(f"the change list gives a difference on {row[0]} ({row[1]}), no metal layer of the layer map")
    print(f"  change list    {len(spares)} spare cells, {len(sections['Nets rerouted'])} nets, "
          f"{len(sections['Mask layers that differ'])} mask layers: "
          f"{' '.join(row[0] for row in sections['Mask layers that differ'])}")


# ---------------------------------------------------------------- timing
def check_timing(arguments, failures):
    report_path = Path(arguments.signoff_report)
    if not report_path.is_file():
        failures.add(f"no sign-off report at {report_path}, so the hand-off timing cannot be compared")
        return
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})
    print(f"  sign-off       {report_path}, verdict {report.get('verdict')}")

    # The figures must belong to this layout and this GDS.
    for name, path in (("layout", arguments.layout), ("GDS", arguments.gds)):
        recorded = inputs.get(arguments.signed[name])
        if recorded is None:
            failures.add(f"the sign-off report records no {arguments.signed[name]}")
        elif recorded != sha256(path):
            failures.add(f"the {name} {path} is not the one that sign-off judged "
                         f"({arguments.signed[name]} was {recorded[:12]})")

    period = figures.get("period_clk_ns")
    if period is None:
        failures.add("the sign-off report gives no period_clk_ns")
        return
    limit = SLACK_SHARE * period
    print(f"  {'mode':<6} {'check':<5} {'corner':<18} {'hand-off':>9} {'sign-off':>9} {'difference':>10} "
          f"{'limit':>7}  (ns)")
    results = 0
    for path in arguments.timing:
        words = Path(path).read_text().split()
        if len(words) != 4:
            failures.add(f"{path} does not hold one slack")
            continue
        mode, check, corner, slack = words[0], words[1], words[2], float(words[3])
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            failures.add(f"the sign-off report gives no {key}")
            continue
        difference = slack - figures[key]
        verdict = "pass" if abs(difference) <= limit else "FAIL"
        print(f"  {mode:<6} {check:<5} {corner:<18} {slack:>9.3f} {figures[key]:>9.3f} {difference:>+10.3f} "
              f"{limit:>7.3f}  {verdict}")
        if verdict != "pass":
            failures.add(f"{mode} {check} slack at {corner} is {slack:.3f} ns, sign-off's {figures[key]:.3f} ns, "
                         f"more than {limit:.3f} ns apart")
        results += 1
    if results == 0:
        failures.add("no timing result to compare")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against each other and the sign-off report")
    parser.add_argument("--top", default="fpf")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="logical netlist")
    parser.add_argument("--physical-netlist", required=True, help="netlist with physical cells and supplies")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's LEF/DEF to GDS layer map")
    parser.add_argument("--pin-orders", nargs="+", required=True)
    parser.add_argument("--released-orders", nargs="+", required=True, help="pin orders of the release's floorplan")
    parser.add_argument("--taps", required=True, help="tap table of the level's floorplan")
    parser.add_argument("--layout", required=True, help="the DEF that the views come from, as sign-off names it")
    parser.add_argument("--signed-gds", required=True, help="the GDS path as the sign-off report records it")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="slack files of the hand-off timing runs")
    parser.add_argument("--base-abstract", help="abstract of the release that this one replaces")
    parser.add_argument("--base-orders", nargs="+", default=[], help="pin orders of the release that this one replaces")
    parser.add_argument("--allow-difference", action="append", default=[],
                        help="text of a line that may differ from the replaced release")
    parser.add_argument("--change-list", help="change list of a metal-only change")
    arguments = parser.parse_args()
    arguments.signed = {"layout": arguments.layout, "GDS": arguments.signed_gds}

    failures = Failures()
    print("Pins")
    check_pins(arguments, failures)
    if arguments.base_abstract:
        print("Replaced release")
        check_base(arguments, failures)
    if arguments.change_list:
        print("Change list")
        check_change_list(arguments, failures)
    print("Timing")
    check_timing(arguments, failures)
    if failures:
        print(f"FAIL: {len(failures)} faults in the hand-off views")
        return 1
    print("PASS: abstract, netlists, GDS labels and pin orders agree, and the hand-off timing is within "
          f"{100 * SLACK_SHARE:.0f}% of the clock period of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
