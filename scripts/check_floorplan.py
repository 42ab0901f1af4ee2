#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tkinter
import tomllib
from fractions import Fraction

# ---------------------------------------------------------------- targets
# Core of each level's layout settings, fixed at its RTL freeze.
FROZEN_CORE_UM = {"fpf": (2434.56, 1220.94), "fpf16": (2664.48, 1334.34)}
UTILIZATION_BOUNDS = (0.50, 0.54)
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
TAP_LAYER = "TopMetal2"
TAP_TOLERANCE_UM = 10.0
PIN_EDGES = [("pix_in_", "west"), ("pix_out_", "east"), ("reg_", "north"),
             ("clk", "west"), ("rst_n", "west")]
ORIENTATION = {"depth": ("north", "N"), "threshold": ("south", "FS")}


def settings(path, level):
    os.environ["FPF_LEVEL"] = level
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % path)
    return tcl


def read_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "special": [], "nets": []}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((int(match.group(2)) / units, int(match.group(3)) / units,
                               int(match.group(5)) * int(match.group(7)) / units))
    for block in re.split(r"\n(?=(?:COMPONENTS|PINS|SPECIALNETS|NETS) )", text):
        head = block.split(None, 1)[0]
        body = block.split("\nEND ", 1)[0]
        entries = body.split(";")
        if head == "COMPONENTS":
            for entry in entries:
                match = re.search(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
                if match:
                    design["components"][match.group(1)] = (match.group(2), int(match.group(5)) / units,
                                                           int(match.group(6)) / units, match.group(7),
                                                           match.group(4))
                elif re.search(r"- \S+ \S+", entry):
                    name = re.search(r"- (\S+)", entry).group(1)
                    design["components"][name] = (re.search(r"- \S+ (\S+)", entry).group(1), None, None, None, None)
        elif head == "PINS":
            for entry in entries:
                name = re.search(r"- (\S+) \+ NET", entry)
                if not name:
                    continue
                ports = []
                for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                                        r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry):
                    layer = port.group(1)
                    x1, y1, x2, y2, x, y = (int(port.group(i)) / units for i in range(2, 8))
                    ports.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
                use = re.search(r"\+ USE (\S+)", entry)
                design["pins"][name.group(1)] = (use.group(1) if use else "SIGNAL", ports)
        elif head in ("SPECIALNETS", "NETS"):
            key = "special" if head == "SPECIALNETS" else "nets"
            for entry in entries:
                net = re.search(r"- (\S+)", entry)
                if not net:
                    continue
                # A segment with two points is a wire; one point and a name is a via.
                layers = re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+)[^()]*\( [^)]* \) \(", entry)
                design[key].append((net.group(1), set(layers)))
    return design


def parse_slot_bank(name):
    name = name.replace("\\", "")
    slot = re.search(r"slot\D*(\d+)", name, re.I)
    bank = re.search(r"bank\D*(\d+)", name, re.I)
    if slot and bank:
        return int(slot.group(1)), int(bank.group(1))
    numbers = [int(n) for n in re.findall(r"\d+", name)]
    if len(numbers) == 2:
        return numbers[0], numbers[1]
    if len(numbers) == 1:
        return (numbers[0] % 8) // 2, numbers[0] % 2
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the cell area")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level", default="fpf", choices=sorted(FROZEN_CORE_UM),
                        help="level of the layout settings")
    parser.add_argument("--taps", default="build/fpf/2_5_supply_taps.txt", help="the flow's tap table")
    parser.add_argument("--config", default="signoff/fpf.toml", help="sign-off configuration with the power sources")
    args = parser.parse_args()

    tcl = settings(args.settings, args.level)
    frozen_core = FROZEN_CORE_UM[args.level]
    value = lambda name: tcl.getvar(name)
    number = lambda name: float(value(name))
    sram = value("sram_master")
    sizes = read_lef([value("tech_lef"), value("cell_lef"), value("sram_lef")])
    design = read_def(args.def_file)
    failures = []

    # ------------------------------------------------------------ outline
    core_lx = number("core_margin_x")
    core_ly = number("core_margin_y")
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_ux = die_ux - core_lx
    core_uy = die_uy - core_ly
    core_width = core_ux - core_lx
    core_height = core_uy - core_ly
    aspect = core_width / core_height
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append("core is %.1f x %.1f um, aspect %.3f, not %.1f:1" % (core_width, core_height, aspect, ASPECT))
    frozen = (number("core_width"), number("core_height"))
    if frozen != frozen_core:
        failures.append("settings give a core of %.2f x %.2f um, frozen at %.2f x %.2f um" % (frozen + frozen_core))
    if abs(core_width - frozen_core[0]) > 1e-3 or abs(core_height - frozen_core[1]) > 1e-3:
        failures.append("core is %.2f x %.2f um, frozen at %.2f x %.2f um" % ((core_width, core_height) + frozen_core))

    # ------------------------------------------------------------ utilization
    # Cells as synthesized plus macros over the core, as the plan defines it.
    synthesized = 0.0
    macro_area = 0.0
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", open(args.netlist).read(), re.M):
        width, height = sizes[match.group(1)]
        if match.group(1) == sram:
            macro_area += width * height
        else:
            synthesized += width * height
    # Spare cells of the layout count with the synthesized cells, and their
    # area must be the settings' share of them within a tenth.
    spare_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for name, entry in design["components"].items()
                     if name.startswith("spare_"))
    spare_share = number("spare_share")
    if abs(spare_area - spare_share * synthesized) > 0.1 * spare_share * synthesized + 1e-6:
        failures.append("spare cells take %.0f um2, %.2f%% of the synthesized cells, where the settings ask %.2f%%" %
                        (spare_area, 100 * spare_area / synthesized, 100 * spare_share))
    utilization = (synthesized + spare_area + macro_area) / (core_width * core_height)
    placed = sum(sizes[master][0] * sizes[master][1] for master, *rest in design["components"].values()
                 if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    placed_utilization = placed / (core_width * core_height)
    if not UTILIZATION_BOUNDS[0] <= utilization <= UTILIZATION_BOUNDS[1]:
        failures.append("utilization %.2f%%, outside %.0f%% to %.0f%%" % ((100 * utilization,) +
                                                                      tuple(100 * b for b in UTILIZATION_BOUNDS)))

    # ------------------------------------------------------------ macros
    width, height = sizes[sram]
    macros = {name: entry for name, entry in design["components"].items() if entry[0] == sram}
    if len(macros) != 16:
        failures.append("%d SRAMs placed, expected 16" % len(macros))
    columns = {}
    keepouts = []
    for name, (master, x, y, orientation, status) in sorted(macros.items()):
        kind = "depth" if "u_depth" in name else "threshold" if "u_threshold" in name else None
        if kind is None or x is None:
            failures.append("SRAM %s is unplaced or of no strip" % name)
            continue
        edge, expected = ORIENTATION[kind]
        if status not in ("FIXED", "COVER"):
            failures.append("SRAM %s is %s, not fixed" % (name, status))
        if orientation != expected:
            failures.append("SRAM %s has orientation %s, expected %s on the %s strip" % (name, orientation, expected, edge))
        if edge == "north" and abs(y + height - core_uy) > 1e-3:
            failures.append("SRAM %s is not flush with the core's north edge" % name)
        if edge == "south" and abs(y - core_ly) > 1e-3:
            failures.append("SRAM %s is not flush with the core's south edge" % name)
        if x < core_lx - 1e-3 or x + width > core_ux + 1e-3:
            failures.append("SRAM %s lies outside the core" % name)
        slot_bank = parse_slot_bank(name)
        if slot_bank is None:
            failures.append("SRAM %s has no slot and bank in its name" % name)
        else:
            columns.setdefault(slot_bank, {})[kind] = x
        halo_side = number("halo_side")
        halo_pin = number("halo_pin_edge")
        if edge == "north":
            keepouts.append((name, x - halo_side, y - halo_pin, x + width + halo_side, y + height))
        else:
            keepouts.append((name, x - halo_side, y, x + width + halo_side, y + height + halo_pin))
    for slot_bank, kinds in sorted(columns.items()):
        if len(kinds) == 2 and abs(kinds["depth"] - kinds["threshold"]) > 1e-3:
            failures.append("slot %d bank %d: depth and threshold SRAMs are not in one column" % slot_bank)
    for kind in ORIENTATION:
        strip = sorted((kinds[kind], slot_bank) for slot_bank, kinds in columns.items() if kind in kinds)
        order = [slot_bank for x, slot_bank in strip]
        if order != sorted(order):
            failures.append("%s strip is not in slot and bank order: %s" % (ORIENTATION[kind][0], order))
    boxes = [(name, entry[1], entry[2]) for name, entry in macros.items() if entry[1] is not None]
    for index, (first, x1, y1) in enumerate(boxes):
        for second, x2, y2 in boxes[index + 1:]:
            if abs(x1 - x2) < width - 1e-3 and abs(y1 - y2) < height - 1e-3:
                failures.append("SRAMs %s and %s overlap" % (first, second))

    # ------------------------------------------------------------ keep-outs
    # No row may reach into a keep-out.  Cells are checked once they are
    # legalized, since global placement still lets them overlap.
    overlaps = lambda a, b: a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3
    row_height = number("row_height")
    for x, y, length in design["rows"]:
        for keepout in keepouts:
            if overlaps((x, y, x + length, y + row_height), keepout[1:]):
                failures.append("a row at (%.2f, %.2f) reaches into the keep-out of %s" % (x, y, keepout[0]))
    row_heights = {round(y, 3) for x, y, length in design["rows"]}
    cells = [(name, entry) for name, entry in design["components"].items() if entry[0] != sram and entry[1] is not None]
    legal = all(round(entry[2], 3) in row_heights for name, entry in cells)
    intruders = 0
    for name, (master, x, y, orientation, status) in cells if legal else []:
        cell_width, cell_height = sizes[master]
        for keepout in keepouts:
            if overlaps((x, y, x + cell_width, y + cell_height), keepout[1:]):
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (name, keepout[0]))
                break
    if intruders > 5:
        failures.append("%d more cells in SRAM keep-outs" % (intruders - 5))

    # ------------------------------------------------------------ pins
    north_strip = sorted((keepout for keepout in keepouts if keepout[4] >= core_uy - 1e-3), key=lambda k: k[1])
    gap = None
    for left, right in zip(north_strip, north_strip[1:]):
        if right[1] - left[3] > 10 * number("macro_spacing"):
            gap = (left[3], right[1])
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin[0] not in ("POWER", "GROUND")}
    for name, (use, ports) in sorted(signal_pins.items()):
        edges = [edge for prefix, edge in PIN_EDGES if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
        if not edges:
            failures.append("pin %s has no edge in the plan" % name)
            continue
        if len(ports) != 1:
            failures.append("pin %s has %d shapes" % (name, len(ports)))
            continue
        layer, x1, y1, x2, y2 = ports[0]
        actual = "west" if x1 <= die_lx + 1e-3 else "east" if x2 >= die_ux - 1e-3 else \
                 "north" if y2 >= die_uy - 1e-3 else "south" if y1 <= die_ly + 1e-3 else "inside"
        if actual != edges[0]:
            failures.append("pin %s is on the %s edge, expected %s" % (name, actual, edges[0]))
        if layer not in SIGNAL_LAYERS:
            failures.append("pin %s is on %s, above the signal layers" % (name, layer))
        if actual == "north" and gap and not (gap[0] <= x1 and x2 <= gap[1]):
            failures.append("pin %s lies outside the north strip's gap" % name)

    # ------------------------------------------------------------ layers
    if value("signal_layers") != "%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        failures.append("flow routes signals on %s" % value("signal_layers"))
    for net, layers in design["nets"]:
        above = layers - set(SIGNAL_LAYERS)
        if above:
            failures.append("net %s is routed on %s" % (net, " ".join(sorted(above))))
    for net, layers in design["special"]:
        if layers - SUPPLY_WIRE_LAYERS:
            failures.append("supply net %s has wires on %s" % (net, " ".join(sorted(layers - SUPPLY_WIRE_LAYERS))))

    # ------------------------------------------------------------ supply taps
    for net, setting in (("VDD", "vdd_taps"), ("VSS", "vss_taps")):
        use, ports = design["pins"].get(net, (None, []))
        wanted = []
        taps = tcl.eval("dict get $%s north" % setting), tcl.eval("dict get $%s south" % setting)
        for edge, fractions in zip(("north", "south"), taps):
            for fraction in fractions.split():
                wanted.append((edge, float(Fraction(fraction)) * die_ux))
        found = []
        for layer, x1, y1, x2, y2 in ports:
            if layer != TAP_LAYER:
                failures.append("%s has a block pin on %s" % (net, layer))
                continue
            edge = "north" if y2 >= die_uy - 1e-3 else "south" if y1 <= die_ly + 1e-3 else "inside"
            found.append((edge, (x1 + x2) / 2))
        for edge, x in wanted:
            if not any(e == edge and abs(fx - x) <= TAP_TOLERANCE_UM for e, fx in found):
                failures.append("%s has no tap on the %s edge at x = %.1f um" % (net, edge, x))
        if len(found) != len(wanted):
            failures.append("%s has %d taps, expected %d" % (net, len(found), len(wanted)))

    # ------------------------------------------------------------ power analysis taps
    # The feed points of the sign-off power analysis must be the centres of
    # the taps that the flow drew, as its tap table and the DEF give them.
    table = []
    try:
        lines = open(args.taps).read().split("\n")
    except OSError as error:
        lines = []
        failures.append("no tap table: %s" % error)
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 7:
            failures.append("unreadable tap table line: %s" % line)
            continue
        x1, y1, x2, y2 = (float(v) for v in words[3:])
        table.append((words[0], TAP_LAYER, round((x1 + x2) / 2, 2), round((y1 + y2) / 2, 2)))
    drawn = sorted((net, layer, round((x1 + x2) / 2, 2), round((y1 + y2) / 2, 2))
                   for net in ("VDD", "VSS") for layer, x1, y1, x2, y2 in design["pins"].get(net, (None, []))[1])
    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    analysed = sorted((net, layer, round(x, 2), round(y, 2)) for net, points in sources.items() for layer, x, y in points)
    if not analysed:
        failures.append("the power analysis has no sources")
    for label, taps in (("tap table", sorted(table)), ("DEF", drawn)):
        for tap in sorted(set(analysed) - set(taps)):
            failures.append("power analysis source %s %s (%.2f, %.2f) is no tap centre in the %s" % (tap + (label,)))
        for tap in sorted(set(taps) - set(analysed)):
            failures.append("%s tap %s %s (%.2f, %.2f) is no power analysis source" % ((label,) + tap))

    # ------------------------------------------------------------ verdict
    print("core %.2f x %.2f um, aspect %.3f" % (core_width, core_height, aspect))
    print("utilization %.2f%% as synthesized with %.0f um2 of spare cells, %.2f%% as placed" %
          (100 * utilization, spare_area, 100 * placed_utilization))
    print("%d power analysis sources against %d tap table rows and %d drawn taps" % (len(analysed), len(table), len(drawn)))
    print("%d SRAMs, %d signal pins, %d rows and %s cells checked against the keep-outs" %
          (len(macros), len(signal_pins), len(design["rows"]), len(cells) if legal else "no unlegalized"))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("check_floorplan: %d failures" % len(failures))
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
