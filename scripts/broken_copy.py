#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# broken_copy.py  Layout copies with one known fault
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KEEP_STILL = re.compile(r"fill|decap|tie|antenna")


class Refused(Exception):
    pass


# ---------------------------------------------------------------- DEF cell move
def move_in_def(source, target, cell, shift_um):
    placement = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")
    scale = None
    section = None
    moved = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words == ["END", "COMPONENTS"]:
                section = None
            elif section and moved is None:
                match = placement.match(line)
                if match:
                    name, master = match.group(2), match.group(3)
                    wanted = name == cell if cell else (
                        not name.startswith("spare_") and master.startswith("sg13g2_")
                        and not KEEP_STILL.search(master))
                    if wanted:
                        if scale is None:
                            raise Refused(f"{source}: no UNITS line before COMPONENTS")
                        x = int(match.group(4)) + round(shift_um * scale)
                        line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
                        moved = (name, master, int(match.group(4)) / scale, x / scale)
            writer.write(line)
    if moved is None:
        raise Refused(f"{source}: no placed component {cell or 'of a logic cell'}")
    name, master, before, after = moved
    print(f"moved {name} ({master}) from x = {before:.3f} to {after:.3f} um")


# ---------------------------------------------------------------- DEF reconnection
def net_statements(lines, start):
    """(first, last) line index of each net statement after line start."""
    index = start
    while index < len(lines):
        text = lines[index].strip()
        if text.startswith("END NETS"):
            return
        if text.startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield first, index
        index += 1


def connect_in_def(source, target, pin, net):
    instance, pin_name = pin.split("/")
    pair = re.compile(r"\( " + re.escape(instance) + r" " + re.escape(pin_name) + r" \)\s?")
    lines = open(source).read().splitlines(keepends=True)
    header = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if header is None:
        raise Refused(f"{source}: no NETS section")

    old = new = None
    for first, last in net_statements(lines, header + 1):
        name = lines[first].split()[1]
        if name == net:
            new = first
        for index in range(first, last + 1):
            if pair.search(lines[index]) and old is None:
                old = (name, index)
    if old is not None:
        lines[old[1]] = pair.sub("", lines[old[1]], count=1)

    joined = f"( {instance} {pin_name} )"
    if new is None:
        count = int(lines[header].split()[1])
        lines[header] = f"NETS {count + 1} ;\n"
        end = next(index for index in range(header, len(lines)) if lines[index].startswith("END NETS"))
        lines.insert(end, f"    - {net} {joined} + USE SIGNAL ;\n")
    else:
        head = lines[new].rstrip("\n")
        cut = head.find(" + ")
        if cut < 0:
            cut = len(head.rstrip(" ;"))
        lines[new] = f"{head[:cut]} {joined}{head[cut:]}\n"
    with open(target, "w") as writer:
        writer.writelines(lines)
    print(f"moved {pin} from {'net ' + old[0] if old else 'no net'} to {'new ' if new is None else ''}net {net}")


# ---------------------------------------------------------------- GDS cell move
def move_in_gds(source, target, cell, shift_um):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        wanted = name == cell if cell else (name.startswith("sg13g2_") and not KEEP_STILL.search(name))
        if wanted and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        raise Refused(f"{source}: {top.name} holds no single instance of {cell or 'a logic cell'}")
    name = chosen.cell.name
    before = chosen.dcplx_trans.disp
    chosen.transform(kdb.DTrans(shift_um, 0.0))
    print(f"moved an instance of {name} in {top.name} from ({before.x:.3f}, {before.y:.3f}) "
          f"to x = {chosen.dcplx_trans.disp.x:.3f} um")
    layout.write(target)


def add_in_gds(source, target, layer, box):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    number, datatype = (int(part) for part in layer.split("/"))
    x1, y1, x2, y2 = (float(part) for part in box.split(","))
    top.shapes(layout.layer(number, datatype)).insert(kdb.DBox(x1, y1, x2, y2))
    layout.write(target)
    print(f"added a box ({x1}, {y1}) to ({x2}, {y2}) um on {layer} of {top.name}")


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser(description="Layout copies with one known fault")
commands = parser.add_subparsers(dest="command", required=True)
move_def = commands.add_parser("def-move", help="shift one placed component in x")
move_def.add_argument("source")
move_def.add_argument("target")
move_def.add_argument("--cell", help="component name; default the first logic cell that is no spare")
move_def.add_argument("--shift", type=float, default=0.48, help="shift in um")
connect = commands.add_parser("def-connect", help="move one instance pin onto another net")
connect.add_argument("source")
connect.add_argument("target")
connect.add_argument("--pin", required=True, help="INSTANCE/PIN")
connect.add_argument("--net", required=True, help="net to join, made if the DEF lacks it")
move_gds = commands.add_parser("gds-move", help="shift one cell instance of the top cell in x")
move_gds.add_argument("source")
move_gds.add_argument("target")
move_gds.add_argument("--cell", help="master name; default the first logic cell")
move_gds.add_argument("--shift", type=float, default=0.48, help="shift in um")
add_gds = commands.add_parser("gds-add", help="add one box to the top cell")
add_gds.add_argument("source")
add_gds.add_argument("target")
add_gds.add_argument("--layer", required=True, help="LAYER/DATATYPE")
add_gds.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
arguments = parser.parse_args()

try:
    if arguments.command == "def-move":
        move_in_def(arguments.source, arguments.target, arguments.cell, arguments.shift)
    elif arguments.command == "def-connect":
        connect_in_def(arguments.source, arguments.target, arguments.pin, arguments.net)
    elif arguments.command == "gds-move":
        move_in_gds(arguments.source, arguments.target, arguments.cell, arguments.shift)
    else:
        add_in_gds(arguments.source, arguments.target, arguments.layer, arguments.box)
except (OSError, Refused) as error:
    print(f"FAIL {error}")
    sys.exit(1)
