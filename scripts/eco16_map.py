#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco16_map.py  Maps the gates of a change onto spare cells
# ----------------------------------------------------------------------------
"""Choose a spare cell for each gate of the change and write the edits.

Each gate gets the free spare of its kind with the least summed distance to
the cells that it joins: the drivers of its input nets, the sinks that move
to its output net and the spares chosen for the gates around it.  Ties go
to the lower name.  A spare is left out when a Metal2 wire of another net
crosses one of its signal pins within half a track, because the route
holds every other net's wires as they are and that pin may then be out of
reach.
"""

import argparse
import re
import sys

KIND_PINS = {
    "nand":     ("Y", ("A", "B")),
    "nor":      ("Y", ("A", "B")),
    "inverter": ("Y", ("A",)),
    "aoi":      ("Y", ("A1", "A2", "B1")),
    "oai":      ("Y", ("A1", "A2", "B1")),
    "mux":      ("X", ("A0", "A1", "S")),
    "buffer":   ("X", ("A",)),
}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}


def def_name(text):
    return text.replace("\\", "")


def read_sizes(lef_paths):
    """Size of each macro and the Metal1 rectangles of its signal pins."""
    sizes = {}
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        layer = None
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
                pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, pins


def read_def(path, sizes):
    """Cell centres in um, the connections of each net and the net of each pin."""
    units = 1000.0
    centres = {}
    masters = {}
    outlines = {}
    nets = {}
    pin_net = {}
    metal2 = []
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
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
            if match:
                name, master = def_name(match.group(1)), match.group(2)
                width, height = sizes.get(master, (0.0, 0.0))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                centres[name] = (x + width / 2, y + height / 2)
                masters[name] = master
                outlines[name] = (x, y, width, height, match.group(5))
        else:
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            net = def_name(match.group(1))
            head = text.split("+")[0]
            pins = [(def_name(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[net] = pins
            for inst, pin in pins:
                pin_net[(inst, pin)] = net
            for x, y, x_end, y_end in re.findall(r"Metal2 \(\s*(\d+)\s+(\d+)\s+(?:\d+\s+)?\)\s+\(\s*(\S+)\s+(\S+)", text):
                x_end = x if x_end == "*" else x_end
                y_end = y if y_end == "*" else y_end
                xs = sorted((int(x) / units, int(x_end) / units))
                ys = sorted((int(y) / units, int(y_end) / units))
                metal2.append((net, xs[0], ys[0], xs[1], ys[1]))
    return centres, masters, outlines, nets, pin_net, metal2


def read_spares(path):
    spares = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "name":
            continue
        match = re.match(r"^spare_(.+)_(\d+)_([a-z]+)(\d+)$", words[0])
        if match and match.group(3) in KIND_PINS:
            spares.append((words[0], match.group(3), words[1]))
    return spares


def read_gates(path):
    gates = []
    sinks = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 5:
            inputs = dict(word.split("=", 1) for word in words[4:])
            if words[2] not in KIND_PINS or set(inputs) != set(KIND_PINS[words[2]][1]):
                sys.exit(f"{path}:{number}: gate {words[1]} does not give every input of a {words[2]}")
            gates.append({"name": words[1], "kind": words[2], "output": words[3], "inputs": inputs})
        elif words[0] == "sink" and len(words) == 3:
            instance, pin = words[1].rsplit("/", 1)
            sinks.append((instance, pin, words[2]))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return gates, sinks


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--table", required=True, help="mapping table to write")
    args = parser.parse_args()

    sizes, pin_shapes = read_sizes(args.lef)
    centres, masters, outlines, nets, pin_net, metal2 = read_def(args.def_path, sizes)
    spares = read_spares(args.spares)
    gates, sinks = read_gates(args.gates)
    new_nets = {gate["output"] for gate in gates}

    # ---------------------------------------------------------------- checks
    for instance, pin, net in sinks:
        if (instance, pin) not in pin_net:
            sys.exit(f"sink {instance}/{pin} is not on any net of the start layout")
        if net not in new_nets and net not in nets:
            sys.exit(f"sink {instance}/{pin}: net {net} is neither new nor in the start layout")
    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net != "tie" and net not in new_nets and net not in nets:
                sys.exit(f"gate {gate['name']}: input net {net} is neither new nor in the start layout")
        if gate["output"] in nets:
            sys.exit(f"gate {gate['name']}: output net {gate['output']} exists already")

    # ---------------------------------------------------------------- free spares
    # A spare is free while its output drives no net and each input sits on
    # a tie net of its own cluster.
    # Signal pins of the spares in um, for the orientations of the rows.
    half_track = 0.24
    pin_boxes = []
    for name, kind, master in spares:
        if name not in outlines:
            continue
        x, y, width, height, orientation = outlines[name]
        for rects in pin_shapes.get(master, {}).values():
            for left, bottom, right, top in rects:
                if orientation in ("FN", "S"):
                    left, right = width - right, width - left
                if orientation in ("FS", "S"):
                    bottom, top = height - top, height - bottom
                pin_boxes.append((name, x + left - half_track, y + bottom, x + right + half_track, y + top))
    by_cell = {}
    for box in pin_boxes:
        by_cell.setdefault((int(box[1] // 20), int(box[2] // 20)), []).append(box)

    crossed = set()
    for net, x0, y0, x1, y1 in metal2:
        for column in range(int(x0 // 20) - 1, int(x1 // 20) + 1):
            for row in range(int(y0 // 20) - 1, int(y1 // 20) + 1):
                for name, left, bottom, right, top in by_cell.get((column, row), []):
                    if x0 <= right and x1 >= left and y0 <= top and y1 >= bottom \
                            and not net.startswith(name.rsplit("_", 1)[0] + "_"):
                        crossed.add(name)

    free = []
    for name, kind, master in spares:
        if name in crossed:
            continue
        output, inputs = KIND_PINS[kind]
        if (name, output) in pin_net or name not in centres:
            continue
        tied = all(pin_net.get((name, pin), "").startswith(name.rsplit("_", 1)[0] + "_") for pin in inputs)
        if tied:
            free.append((name, kind, master))

    # ---------------------------------------------------------------- anchors
    def drivers(net):
        return [inst for inst, pin in nets.get(net, []) if pin in OUTPUT_PINS and inst in centres]

    def anchors_of(gate, placed):
        points = []
        for pin, net in gate["inputs"].items():
            if net == "tie":
                continue
            if net in new_nets:
                points += [placed[other["name"]] for other in gates
                           if other["output"] == net and other["name"] in placed]
            else:
                points += [centres[inst] for inst in drivers(net)]
        points += [centres[inst] for inst, pin, net in sinks if net == gate["output"]]
        for other in gates:
            if other["name"] in placed and gate["output"] in other["inputs"].values():
                points.append(placed[other["name"]])
        return points

    def nearest(gate, placed, taken):
        points = anchors_of(gate, placed)
        candidates = [spare for spare in free if spare[1] == gate["kind"] and spare[0] not in taken]
        if not candidates:
            sys.exit(f"no free spare of kind {gate['kind']} for gate {gate['name']}")
        return min(candidates, key=lambda spare: (round(sum(distance(centres[spare[0]], a) for a in points), 3), spare[0]))

    # A first pass in the order of the description sees only the gates
    # before each one.  Later passes choose each gate again with all its
    # neighbours known, until no choice changes.
    chosen = {}
    placed = {}
    for gate in gates:
        best = nearest(gate, placed, set(chosen.values()))
        chosen[gate["name"]] = best
        placed[gate["name"]] = centres[best[0]]
    for sweep in range(20):
        changed = False
        for gate in gates:
            others = {spare[0] for name, spare in chosen.items() if name != gate["name"]}
            del placed[gate["name"]]
            best = nearest(gate, placed, others)
            placed[gate["name"]] = centres[best[0]]
            if best != chosen[gate["name"]]:
                chosen[gate["name"]] = best
                changed = True
        if not changed:
            break
    rows = []
    for gate in gates:
        best = chosen[gate["name"]]
        reach = max((distance(centres[best[0]], a) for a in anchors_of(gate, placed)), default=0.0)
        rows.append((gate, best, reach))

    # ---------------------------------------------------------------- edits
    with open(args.edits, "w") as edits:
        edits.write(f"# Generated by scripts/eco16_map.py from {args.gates} on {args.def_path}; do not edit.\n")
        edits.write("set block [ord::get_db_block]\n")
        edits.write("set eco_nets {}\n\n")
        for gate in gates:
            edits.write(f"set net [odb::dbNet_create $block {{{gate['output']}}}]\n")
            edits.write("lappend eco_nets $net\n")
        edits.write("\n")
        for gate, (spare, kind, master), reach in rows:
            output, inputs = KIND_PINS[kind]
            edits.write(f"# {gate['name']}\n")
            edits.write(f"set inst [$block findInst {{{spare}}}]\n")
            edits.write("$inst setDoNotTouch 0\n")
            for pin in inputs:
                net = gate["inputs"][pin]
                if net == "tie":
                    continue
                edits.write(f"lappend eco_nets [[$inst findITerm {pin}] getNet]\n")
                edits.write(f"[$inst findITerm {pin}] disconnect\n")
                edits.write(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]\n")
                edits.write(f"lappend eco_nets [$block findNet {{{net}}}]\n")
            edits.write(f"[$inst findITerm {output}] connect [$block findNet {{{gate['output']}}}]\n")
            edits.write("$inst setDoNotTouch 1\n\n")
        edits.write("# moved sinks\n")
        for instance, pin, net in sinks:
            edits.write(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]\n")
            edits.write("lappend eco_nets [$iterm getNet]\n")
            edits.write("$iterm disconnect\n")
            edits.write(f"$iterm connect [$block findNet {{{net}}}]\n")
            edits.write(f"lappend eco_nets [$block findNet {{{net}}}]\n")
        edits.write("set eco_nets [lsort -unique $eco_nets]\n")

    with open(args.table, "w") as table:
        table.write(f"# Generated by scripts/eco16_map.py from {args.gates}; spare of each gate.\n")
        table.write(f"{'gate':<18} {'kind':<9} {'spare':<26} {'master':<16} {'x_um':>9} {'y_um':>9} {'reach_um':>9}\n")
        for gate, (spare, kind, master), reach in rows:
            x, y = centres[spare]
            table.write(f"{gate['name']:<18} {kind:<9} {spare:<26} {master:<16} {x:9.2f} {y:9.2f} {reach:9.1f}\n")
    for gate, (spare, kind, master), reach in rows:
        print(f"{gate['name']:<18} {spare:<26} reach {reach:7.1f} um")


if __name__ == "__main__":
    main()
