#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare cells tied, unconnected and unchained
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PREFIX = "spare_"
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
SCAN_PINS = {"SCD", "SCE"}


class Unreadable(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bare(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- cell LEF
def read_lef(path):
    """Size and signal pins of each macro: {master: (area, {pin: direction})}."""
    masters = {}
    macro = pin = None
    size = None
    pins = {}
    use = direction = None
    properties = False
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "PROPERTYDEFINITIONS" or properties:
                properties = fields != ["END", "PROPERTYDEFINITIONS"]
            elif keyword == "MACRO":
                if len(fields) != 2:
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}")
                macro, size, pins = fields[1], None, {}
            elif macro is None:
                continue
            elif keyword == "PIN" and pin is None:
                if len(fields) != 2:
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}")
                pin, use, direction = fields[1], "SIGNAL", None
            elif keyword == "SIZE" and pin is None:
                if len(fields) != 5 or fields[2] != "BY":
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}")
                try:
                    size = float(fields[1]) * float(fields[3])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}")
            elif keyword == "DIRECTION" and pin is not None:
                direction = fields[1] if len(fields) >= 2 else None
            elif keyword == "USE" and pin is not None:
                use = fields[1] if len(fields) >= 2 else None
            elif keyword == "END" and len(fields) == 2 and pin is not None and fields[1] == pin:
                if direction not in ("INPUT", "OUTPUT", "INOUT") or use is None:
                    raise Unreadable(f"{path} line {number}: pin {pin} of {macro} has no direction or use")
                if use not in ("POWER", "GROUND"):
                    pins[pin] = direction
                pin = None
            elif keyword == "END" and len(fields) == 2 and pin is None and fields[1] == macro:
                if size is None:
                    raise Unreadable(f"{path} line {number}: macro {macro} has no SIZE")
                masters[macro] = (size, pins)
                macro = None
    return masters


# ---------------------------------------------------------------- routed DEF
def statements(lines, path, end):
    """Statements of one DEF section, each as (first line number, tokens
    before the first '+'), up to the line END."""
    tokens = []
    start = None
    skipping = False
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END ") and text.split() == ["END", end]:
            if tokens or skipping:
                raise Unreadable(f"{path} line {number}: {end} ends inside a statement")
            return
        if start is None:
            if not text.startswith("- "):
                raise Unreadable(f"{path} line {number}: {text[:80]!r}")
            start = number
        closed = text.endswith(";")
        if not skipping:
            for token in (text[:-1] if closed else text).split():
                if token == "+":
                    skipping = True
                    break
                tokens.append(token)
        if closed:
            yield start, tokens
            tokens, start, skipping = [], None, False
    raise Unreadable(f"{path}: no END {end}")


def connections(tokens, path, number):
    """Pairs (component, pin) of a net statement; ports and wildcards are
    given as ('PIN', name) and ('*', pin)."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path} line {number}: net statement {' '.join(tokens[:4])!r}")
    pairs = []
    rest = tokens[2:]
    if len(rest) % 4:
        raise Unreadable(f"{path} line {number}: connections of {tokens[1]} cannot be read")
    for index in range(0, len(rest), 4):
        group = rest[index:index + 4]
        if group[0] != "(" or group[3] != ")":
            raise Unreadable(f"{path} line {number}: connections of {tokens[1]} cannot be read")
        pairs.append((group[1], group[2]))
    return tokens[1], pairs


def read_def(path):
    components = {}
    nets = {}
    special = set()
    scale = None
    placement = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        lines = enumerate(source, start=1)
        for number, line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(fields) < 4 or not fields[3].isdigit():
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}")
                scale = int(fields[3])
            elif fields[0] == "COMPONENTS":
                for start, tokens in component_statements(lines, path):
                    name, master, text = tokens
                    match = placement.search(text)
                    where = None
                    if match:
                        where = (int(match.group(2)), int(match.group(3)))
                    elif not re.search(r"\+\s+(UNPLACED|COVER)\b", text) and "+" in text:
                        raise Unreadable(f"{path} line {start}: placement of {name} cannot be read")
                    components[name] = (master, where)
            elif fields[0] in ("NETS", "SPECIALNETS"):
                for start, tokens in statements(lines, path, fields[0]):
                    net, pairs = connections(tokens, path, start)
                    nets[net] = pairs
                    if fields[0] == "SPECIALNETS":
                        special.add(net)
    if scale is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if not any(net not in special for net in nets):
        raise Unreadable(f"{path}: no NETS section")
    return scale, components, nets, special


def component_statements(lines, path):
    """Components as (line, (name, master, rest of the statement))."""
    text = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "END COMPONENTS":
            if text:
                raise Unreadable(f"{path} line {number}: COMPONENTS ends inside a statement")
            return
        if start is None:
            if not stripped.startswith("- "):
                raise Unreadable(f"{path} line {number}: {stripped[:80]!r}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            joined = " ".join(text)[:-1]
            fields = joined.split()
            if len(fields) < 3 or fields[0] != "-":
                raise Unreadable(f"{path} line {start}: {joined[:80]!r}")
            yield start, (fields[1], fields[2], joined)
            text, start = [], None
    raise Unreadable(f"{path}: no END COMPONENTS")


# ---------------------------------------------------------------- scan chains
def read_chains(path):
    members = set()
    with open(path) as chains:
        lines = chains.read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "instance"]:
        raise Unreadable(f"{path} does not start with the header 'chain index instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path} line {number}: {line!r}")
        members.add(bare(fields[2]))
    if not members:
        raise Unreadable(f"{path} lists no chained instance")
    return members


# ---------------------------------------------------------------- change list
def read_change_list(path):
    """Connections of the used spares, {(instance, pin): net}, and their
    masters, from the change list's section 'Spare cells used'."""
    used = {}
    listed_masters = {}
    section = None
    expected = None
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            heading = re.fullmatch(r"(.+?):\s*(\d+)", text)
            if heading:
                section = heading.group(1)
                if section == "Spare cells used":
                    expected = int(heading.group(2))
                continue
            if section != "Spare cells used":
                continue
            fields = text.split()
            if fields[:4] == ["instance", "master", "pin", "net"]:
                continue
            if len(fields) not in (4, 5) or not fields[0].startswith(PREFIX):
                raise Unreadable(f"{path} line {number}: {text!r}")
            key = (fields[0], fields[2])
            if key in used and used[key] != bare(fields[3]):
                raise Unreadable(f"{path} line {number}: {fields[0]}/{fields[2]} is listed on two nets")
            used[key] = bare(fields[3])
            listed_masters[fields[0]] = fields[1]
    if expected is None:
        raise Unreadable(f"{path} has no section 'Spare cells used: N'")
    if expected != len(listed_masters):
        raise Unreadable(f"{path} gives {expected} spare cells used and lists {len(listed_masters)}")
    return used, listed_masters


# ---------------------------------------------------------------- checks
def check(components, nets, special, masters, chained, used=None, listed_masters=None):
    faults = []
    net_of = {}
    for net, pairs in nets.items():
        for pair in pairs:
            net_of[pair] = net

    spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    if not spares:
        return ["no spare cell: no component name starts with " + PREFIX], spares
    for name, (master, where) in sorted(spares.items(), key=lambda item: natural(item[0])):
        if master not in masters:
            faults.append(f"{name}: master {master} is not in the cell LEF")
    if faults:
        return faults, spares

    def is_tie_driver(pair):
        component, pin = pair
        entry = components.get(component)
        return (entry is not None and entry[0] in TIE_CELLS
                and masters[entry[0]][1].get(pin) == "OUTPUT")

    # Used spares must be connected exactly as the change list gives, and
    # their nets are no tie nets.
    listing = used is not None
    used = used or {}
    used_cells = {instance for instance, pin in used}
    listed_nets = set(used.values())
    changed_nets = {net for net in nets if bare(net) in listed_nets}
    for instance, pin in sorted(used, key=lambda pair: natural(pair[0])):
        listed = used[(instance, pin)]
        if instance not in spares:
            faults.append(f"{instance}: in the change list but no spare cell of the layout")
            continue
        pins = masters[spares[instance][0]][1]
        if listed_masters and listed_masters.get(instance) != spares[instance][0]:
            faults.append(f"{instance}: {spares[instance][0]} in the layout, {listed_masters.get(instance)} "
                          f"in the change list")
        elif pin not in pins:
            faults.append(f"{instance}/{pin}: in the change list but no signal pin of {spares[instance][0]}")
        elif bare(net_of.get((instance, pin)) or "-") != listed:
            faults.append(f"{instance}/{pin}: on net {net_of.get((instance, pin))}, the change list gives {listed}")
    for instance in sorted(used_cells & set(spares), key=natural):
        master = spares[instance][0]
        for pin in sorted(masters[master][1]):
            net = net_of.get((instance, pin))
            if (instance, pin) in used or net is None:
                continue
            if masters[master][1][pin] == "INPUT" and any(is_tie_driver(pair) for pair in nets.get(net, [])):
                continue
            faults.append(f"{instance}/{pin}: on net {net}, which the change list does not give")

    tie_nets = set()
    for name, (master, where) in sorted(spares.items(), key=lambda item: natural(item[0])):
        pins = masters[master][1]
        if where is None:
            faults.append(f"{name}: not placed")
        if name in used_cells:
            continue
        if bare(name) in chained:
            faults.append(f"{name}: stands in a scan chain")
        scan = sorted(SCAN_PINS & set(pins))
        if scan:
            faults.append(f"{name}: {master} has scan pins {' '.join(scan)}")
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if master in TIE_CELLS:
                if net is not None:
                    tie_nets.add(net)
                continue
            if direction == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin}: input on no net")
                elif net in special:
                    faults.append(f"{name}/{pin}: input on supply net {net}, not through a tie cell")
                elif not any(is_tie_driver(pair) for pair in nets[net]):
                    faults.append(f"{name}/{pin}: input net {net} has no tie-cell driver")
                else:
                    tie_nets.add(net)
            elif net is not None:
                faults.append(f"{name}/{pin}: output on net {net}"
                              + (", and the spare is not in the change list" if listing else ""))

    for net in sorted(tie_nets - changed_nets, key=natural):
        strangers = sorted({component if component != "PIN" else f"port {pin}"
                            for component, pin in nets[net] if not component.startswith(PREFIX)})
        if strangers:
            faults.append(f"tie net {net} of the spares also reaches {', '.join(strangers[:5])}"
                          + (f" and {len(strangers) - 5} more" if len(strangers) > 5 else ""))
    return faults, spares


# ---------------------------------------------------------------- summary
def summary(spares, masters):
    clusters = {}
    by_master = {}
    gate_area = tie_area = 0.0
    for name, (master, where) in spares.items():
        cluster = name.rsplit("_", 1)[0]
        clusters.setdefault(cluster, []).append(master)
        by_master[master] = by_master.get(master, 0) + 1
        area = masters[master][0] if master in masters else 0.0
        if master in TIE_CELLS:
            tie_area += area
        else:
            gate_area += area
    kinds = {tuple(sorted(members)) for members in clusters.values()}
    units = {}
    for cluster in clusters:
        unit = cluster[len(PREFIX):].rsplit("_", 1)[0]
        units[unit] = units.get(unit, 0) + 1
    print(f"spare cells: {len(spares)} in {len(clusters)} clusters, "
          f"{len(kinds)} kind{'' if len(kinds) == 1 else 's'} of cluster")
    print("  clusters by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    for master, count in sorted(by_master.items()):
        print(f"  {master:<24} {count:6d}")
    print(f"  {'area of gates and flops':<24} {gate_area:9.1f} um2")
    print(f"  {'area of tie cells':<24} {tie_area:9.1f} um2")
    print(f"  {'spare area':<24} {gate_area + tie_area:9.1f} um2")


def write_list(path, scale, spares):
    rows = [("name", "master", "x_um", "y_um")]
    for name, (master, where) in sorted(spares.items(), key=lambda item: natural(item[0])):
        x, y = ("-", "-") if where is None else (f"{where[0] / scale:.3f}", f"{where[1] / scale:.3f}")
        rows.append((bare(name), master, x, y))
    widths = [max(len(row[column]) for row in rows) for column in range(2)]
    with open(path, "w") as listing:
        for name, master, x, y in rows:
            listing.write(f"{name:<{widths[0]}}  {master:<{widths[1]}}  {x:>10}  {y:>10}\n")


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser(description="Spare cells tied, unconnected and unchained")
parser.add_argument("def_file", metavar="DEF", help="routed DEF of the level")
parser.add_argument("--chains", required=True, help="scan chain file of the level")
parser.add_argument("--lef", required=True, help="standard cell LEF, for pin directions and sizes")
parser.add_argument("--list", metavar="FILE", help="write the spare cells with master and location")
parser.add_argument("--change-list", metavar="FILE", action="append",
                    help="change list of a metal-only change, whose used spares must be connected as it gives; "
                         "given once for each change that the layout holds")
args = parser.parse_args()

try:
    masters = read_lef(args.lef)
    chained = read_chains(args.chains)
    used, listed_masters = (None, None)
    for change_list in args.change_list or []:
        listed = read_change_list(change_list)
        if used is None:
            used, listed_masters = {}, {}
        for key, net in listed[0].items():
            if key in used and used[key] != net:
                raise Unreadable(f"{change_list}: {key[0]}/{key[1]} is on {net}, an earlier change list gives {used[key]}")
            used[key] = net
        for instance, master in listed[1].items():
            if instance in listed_masters:
                raise Unreadable(f"{change_list}: {instance} is used by an earlier change list too")
            listed_masters[instance] = master
    scale, components, nets, special = read_def(args.def_file)
except OSError as error:
    print(f"FAIL cannot read {error.filename}: {error.strerror}")
    sys.exit(1)
except (Unreadable, UnicodeDecodeError) as error:
    print(f"FAIL {error}")
    sys.exit(1)
missing = sorted(TIE_CELLS - set(masters))
if missing:
    print(f"FAIL tie cells {' '.join(missing)} are not in {args.lef}")
    sys.exit(1)

faults, spares = check(components, nets, special, masters, chained, used, listed_masters)
if spares:
    summary(spares, masters)
if used is not None:
    cells = sorted({instance for instance, pin in used}, key=natural)
    print(f"spare cells used: {len(cells)} with {len(used)} connections in the change list, "
          f"{len(spares) - len(cells)} unused")
    for instance in cells:
        master = spares[instance][0] if instance in spares else "-"
        joined = ", ".join(f"{pin} {net}" for (name, pin), net in sorted(used.items()) if name == instance)
        print(f"  {instance:<28} {master:<18} {joined}")
if args.list and spares:
    try:
        write_list(args.list, scale, spares)
    except OSError as error:
        faults.append(f"cannot write {args.list}: {error}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    print(f"check_spares: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
    sys.exit(1)
if used:
    print("check_spares: every used spare connected as the change list gives, every other spare input tied, "
          "no other output connected, no unused spare chained")
else:
    print("check_spares: every spare input tied, no output connected, no spare chained")
