#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Static IR drop map of both rails
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

# Two cell rows a bin, so that every bin holds a rail of each net.
BIN_UM = 7.56


# ---------------------------------------------------------------- inputs
def read_abstract(path, top):
    """Block size and the supply taps of the abstract, by net."""
    size, taps = None, {}
    macro = pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in ("VDD", "VSS"):
            taps.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
    if size is None or not taps:
        sys.exit(f"ir_map: {path} gives no size or no supply pins of {top}")
    return size, taps


def read_tap_table(table_path, def_path):
    """Block size from the layout and the supply taps from the flow's tap table."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    taps = {}
    for line in Path(table_path).read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 7 or words[0] not in ("VDD", "VSS"):
            sys.exit(f"ir_map: {table_path}: unreadable line {line!r}")
        taps.setdefault(words[0], []).append(tuple(float(value) for value in words[3:7]))
    if not taps:
        sys.exit(f"ir_map: {table_path} gives no supply taps")
    return (die[2] - die[0], die[3] - die[1]), taps


def read_macros(def_path, lef_path):
    """Outline of every placed instance of the macros that the LEF defines."""
    sizes, macro = {}, None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    units, outlines = 1000, []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = placement.match(line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((int(match.group(3)) / units, int(match.group(4)) / units, width, height))
    if not outlines:
        sys.exit(f"ir_map: {def_path} places no macro of {lef_path}")
    return outlines


def read_drops(path, reference):
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(float(row["Voltage"]) - reference) * 1e3)
    if not drops:
        sys.exit(f"ir_map: {path} holds no terminals")
    return np.array(xs), np.array(ys), np.array(drops)


# ---------------------------------------------------------------- picture
def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of the VDD and VSS rails")
    parser.add_argument("--grid", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--abstract", help="LEF abstract, for the outline and the taps")
    source.add_argument("--taps", help="the flow's tap table, with the layout's outline")
    parser.add_argument("--def", dest="layout", required=True, help="the analysed layout, for the SRAMs")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--top", default="fpf")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.abstract:
        (width, height), taps = read_abstract(arguments.abstract, arguments.top)
    else:
        (width, height), taps = read_tap_table(arguments.taps, arguments.layout)
    macros = read_macros(arguments.layout, arguments.macro_lef)
    columns, rows = int(np.ceil(width / BIN_UM)), int(np.ceil(height / BIN_UM))

    figure, axes = plt.subplots(2, 1, figsize=(8.0, 8.6), dpi=100)
    for axis, net, reference in zip(axes, ("VDD", "VSS"), (arguments.supply, 0.0)):
        xs, ys, drops = read_drops(Path(arguments.grid) / f"{net}.voltage.csv", reference)

        # Each bin shows the largest drop among its terminals.
        column = np.clip((xs / BIN_UM).astype(int), 0, columns - 1)
        row = np.clip((ys / BIN_UM).astype(int), 0, rows - 1)
        worst = np.full((rows, columns), np.nan)
        order = np.argsort(drops)
        worst[row[order], column[order]] = drops[order]
        image = axis.imshow(np.ma.masked_invalid(worst), origin="lower", extent=(0, width, 0, height),
                            cmap="inferno", interpolation="nearest", vmin=float(drops.min()),
                            vmax=float(drops.max()))
        axis.set_facecolor("#d8d8d8")

        axis.add_patch(Rectangle((0, 0), width, height, fill=False, edgecolor="black", linewidth=1.2))
        for x, y, macro_width, macro_height in macros:
            axis.add_patch(Rectangle((x, y), macro_width, macro_height, fill=False, edgecolor="#2a7fff",
                                     linewidth=0.9))
        for tap_net, boxes in taps.items():
            for x1, y1, x2, y2 in boxes:
                axis.plot((x1 + x2) / 2, (y1 + y2) / 2, marker="v" if y1 > height / 2 else "^", markersize=9,
                          color="#00c853" if tap_net == "VDD" else "white", markeredgecolor="black",
                          markeredgewidth=0.6, linestyle="none", clip_on=False)

        worst_index = int(np.argmax(drops))
        axis.plot(xs[worst_index], ys[worst_index], marker="x", markersize=8, color="#00e5ff", mew=1.8)
        label = "drop" if net == "VDD" else "rise"
        axis.set_title(f"{net} {label}, worst {drops.max():.2f} mV "
                       f"({100 * drops.max() / 1e3 / arguments.supply:.2f}% of {arguments.supply:.2f} V)",
                       fontsize=10)
        axis.set_xlim(-20, width + 20)
        axis.set_ylim(-30, height + 30)
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
        axis.tick_params(labelsize=7)
        bar = figure.colorbar(image, ax=axis, fraction=0.025, pad=0.02)
        bar.set_label("mV", fontsize=8)
        bar.ax.tick_params(labelsize=7)

    handles = [plt.Line2D([], [], marker="^", color="#00c853", markeredgecolor="black", linestyle="none",
                          label="VDD tap"),
               plt.Line2D([], [], marker="^", color="white", markeredgecolor="black", linestyle="none",
                          label="VSS tap"),
               Rectangle((0, 0), 1, 1, fill=False, edgecolor="#2a7fff", label="SRAM"),
               plt.Line2D([], [], marker="x", color="#00b8d4", mew=1.8, linestyle="none", label="worst terminal")]
    figure.legend(handles=handles, loc="lower center", ncol=4, fontsize=8, frameon=False)
    figure.suptitle(arguments.title, fontsize=11)
    figure.tight_layout(rect=(0, 0.03, 1, 0.97))
    figure.savefig(arguments.out)
    print(f"ir_map: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
