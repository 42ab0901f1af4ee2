#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py  Routing congestion picture and hot spots
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SCALE_TOP = 1.0
# Hot spots are judged on windows of this many GCells a side (about 50 um).
WINDOW = 7
HOT_LIMIT = 0.95
HOT_WINDOWS = 8
REACH = 50.0
COLUMN = 200.0
UNNAMED = "(unnamed)"

# ---------------------------------------------------------------- colours
# Dark blue through green to yellow, then red for overflow.
ANCHORS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
OVERFLOW = (215, 25, 28)
BLOCKED = (150, 150, 150)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MARK = (255, 0, 255)

# ---------------------------------------------------------------- font
# The machines carry no imaging library, so the picture is written as a
# plain PNG and its labels use this 5 x 7 bitmap, one number a row, the
# leftmost column in bit 4.
GLYPHS = {
    " ": [0, 0, 0, 0, 0, 0, 0],
    "0": [14, 17, 19, 21, 25, 17, 14], "1": [4, 12, 4, 4, 4, 4, 14],
    "2": [14, 17, 1, 2, 4, 8, 31], "3": [31, 2, 4, 2, 1, 17, 14],
    "4": [2, 6, 10, 18, 31, 2, 2], "5": [31, 16, 30, 1, 1, 17, 14],
    "6": [6, 8, 16, 30, 17, 17, 14], "7": [31, 1, 2, 4, 8, 8, 8],
    "8": [14, 17, 17, 14, 17, 17, 14], "9": [14, 17, 17, 15, 1, 2, 12],
    "A": [14, 17, 17, 17, 31, 17, 17], "B": [30, 17, 17, 30, 17, 17, 30],
    "C": [14, 17, 16, 16, 16, 17, 14], "D": [28, 18, 17, 17, 17, 18, 28],
    "E": [31, 16, 16, 30, 16, 16, 31], "F": [31, 16, 16, 30, 16, 16, 16],
    "G": [14, 17, 16, 23, 17, 17, 15], "H": [17, 17, 17, 31, 17, 17, 17],
    "I": [14, 4, 4, 4, 4, 4, 14], "J": [7, 2, 2, 2, 2, 18, 12],
    "K": [17, 18, 20, 24, 20, 18, 17], "L": [16, 16, 16, 16, 16, 16, 31],
    "M": [17, 27, 21, 21, 17, 17, 17], "N": [17, 17, 25, 21, 19, 17, 17],
    "O": [14, 17, 17, 17, 17, 17, 14], "P": [30, 17, 17, 30, 16, 16, 16],
    "Q": [14, 17, 17, 17, 21, 18, 13], "R": [30, 17, 17, 30, 20, 18, 17],
    "S": [15, 16, 16, 14, 1, 1, 30], "T": [31, 4, 4, 4, 4, 4, 4],
    "U": [17, 17, 17, 17, 17, 17, 14], "V": [17, 17, 17, 17, 17, 10, 4],
    "W": [17, 17, 17, 21, 21, 21, 10], "X": [17, 17, 10, 4, 10, 17, 17],
    "Y": [17, 17, 17, 10, 4, 4, 4], "Z": [31, 1, 2, 4, 8, 16, 31],
    ".": [0, 0, 0, 0, 0, 12, 12], ",": [0, 0, 0, 0, 12, 4, 8],
    "-": [0, 0, 0, 31, 0, 0, 0], "/": [0, 1, 2, 4, 8, 16, 0],
    ":": [0, 12, 12, 0, 12, 12, 0], "%": [24, 25, 2, 4, 8, 19, 3],
    "(": [2, 4, 8, 8, 8, 4, 2], ")": [8, 4, 2, 2, 2, 4, 8],
    ">": [8, 4, 2, 1, 2, 4, 8], "_": [0, 0, 0, 0, 0, 0, 31],
}
TEXT_SIZE = 2


class MapError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_table(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")


def read_gcells(path):
    rows = read_table(path)
    if not rows:
        raise MapError(f"{path} holds no GCells")
    edges_x = sorted({float(row["x0"]) for row in rows} | {float(row["x1"]) for row in rows})
    edges_y = sorted({float(row["y0"]) for row in rows} | {float(row["y1"]) for row in rows})
    column = {x: i for i, x in enumerate(edges_x)}
    row_of = {y: j for j, y in enumerate(edges_y)}
    shape = (len(edges_y) - 1, len(edges_x) - 1)
    capacity = {layer: np.zeros(shape) for layer in LAYERS}
    usage = {layer: np.zeros(shape) for layer in LAYERS}
    for row in rows:
        layer = row["layer"]
        if layer not in capacity:
            continue
        i = column[float(row["x0"])]
        j = row_of[float(row["y0"])]
        capacity[layer][j, i] = float(row["capacity"])
        usage[layer][j, i] = float(row["usage"])
    missing = [layer for layer in LAYERS if not capacity[layer].any()]
    if missing:
        raise MapError(f"{path} has no capacity on {', '.join(missing)}")
    return np.array(edges_x), np.array(edges_y), capacity, usage


def read_floorplan(path):
    die = None
    macros = []
    straps = defaultdict(list)
    for row in read_table(path):
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "die":
            die = box
        elif row["kind"] == "macro":
            macros.append((row["name"], box, set(filter(None, row["layers"].split(",")))))
        elif row["kind"] == "strap":
            straps[row["layers"]].append(box)
    if die is None:
        raise MapError(f"{path} has no die outline")
    return die, macros, straps


def read_adjustments(path):
    adjustments = {row["layer"]: float(row["adjustment"]) for row in read_table(path)}
    missing = [layer for layer in LAYERS if layer not in adjustments]
    if missing:
        raise MapError(f"{path} has no adjustment for {', '.join(missing)}")
    return adjustments


def read_units(path):
    units = defaultdict(list)
    for row in read_table(path):
        units[row["unit"]].append((float(row["x"]), float(row["y"])))
    return {unit: np.array(points) for unit, points in units.items()}


# ---------------------------------------------------------------- ratios
# The router counts the held-back share of a layer, ceil(adjustment x
# tracks), as used, which is what the emptiest GCells of each layer read.
# The allowed ratio takes it off both usage and capacity, so an empty GCell
# reads 0 and overflow still starts above 1.0.
def ratios(edges_x, edges_y, capacity, usage, macros, adjustments, allowed):
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)
    result = {}
    for layer in LAYERS:
        held = np.ceil(adjustments[layer] * capacity[layer] - 1e-6) if allowed else 0.0
        tracks = capacity[layer] - held
        used = np.maximum(usage[layer] - held, 0.0)
        ratio = np.full(capacity[layer].shape, np.nan)
        open_cells = tracks > 0
        ratio[open_cells] = used[open_cells] / tracks[open_cells]
        # GCells under a macro's obstruction on this layer carry no routes.
        for _, (x0, y0, x1, y1), closed in macros:
            if layer in closed:
                ratio[(grid_x > x0) & (grid_x < x1) & (grid_y > y0) & (grid_y < y1)] = np.nan
        result[layer] = ratio
    stack = np.stack([result[layer] for layer in LAYERS])
    worst = np.full(stack.shape[1:], np.nan)
    routable = ~np.all(np.isnan(stack), axis=0)
    worst[routable] = np.nanmax(stack[:, routable], axis=0)
    return result, worst


def window_means(ratio):
    filled = np.nan_to_num(ratio, nan=0.0)
    counted = (~np.isnan(ratio)).astype(float)
    kernel = np.ones(WINDOW)

    def box_sum(values):
        rows = np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 1, values)
        return np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 0, rows)

    counts = box_sum(counted)
    means = np.full(counts.shape, np.nan)
    # A window must be mostly routable to count.
    full = counts >= WINDOW * WINDOW * 0.75
    means[full] = box_sum(filled)[full] / counts[full]
    return means


def hottest(ratio, edges_x, edges_y, count=1):
    means = window_means(ratio)
    found = []
    while len(found) < count and not np.all(np.isnan(means)):
        j, i = np.unravel_index(np.nanargmax(means), means.shape)
        found.append((means[j, i], (edges_x[i], edges_y[j], edges_x[i + WINDOW], edges_y[j + WINDOW])))
        # Windows that overlap this one are not counted again.
        means[max(j - WINDOW + 1, 0):j + WINDOW, max(i - WINDOW + 1, 0):i + WINDOW] = np.nan
    return found if count > 1 else found[0]


# ---------------------------------------------------------------- drawing
def colours(values):
    image = np.empty(values.shape + (3,), np.uint8)
    blocked = np.isnan(values)
    clipped = np.clip(np.nan_to_num(values), 0.0, SCALE_TOP) / SCALE_TOP * (len(ANCHORS) - 1)
    low = np.minimum(clipped.astype(int), len(ANCHORS) - 2)
    part = (clipped - low)[..., None]
    image[:] = (ANCHORS[low] * (1 - part) + ANCHORS[low + 1] * part).round().astype(np.uint8)
    image[values > SCALE_TOP] = OVERFLOW
    image[blocked] = BLOCKED
    return image


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        self.pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, words, colour=BLACK, size=TEXT_SIZE):
        for character in words.upper():
            rows = GLYPHS.get(character, GLYPHS[" "])
            for r, bits in enumerate(rows):
                for c in range(5):
                    if bits & (16 >> c):
                        self.fill(x + c * size, y + r * size, x + (c + 1) * size, y + (r + 1) * size, colour)
            x += 6 * size
        return x

    def write_png(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(words, size=TEXT_SIZE):
    return 6 * size * len(words)


def panel(canvas, left, top, width, ratio, edges_x, edges_y, die, macros, caption, mark=None):
    die_x0, die_y0, die_x1, die_y1 = die
    height = int(round(width * (die_y1 - die_y0) / (die_x1 - die_x0)))
    canvas.text(left, top, caption)
    top += 7 * TEXT_SIZE + 4
    per_pixel = (die_x1 - die_x0) / width
    sample_x = die_x0 + (np.arange(width) + 0.5) * per_pixel
    sample_y = die_y1 - (np.arange(height) + 0.5) * per_pixel
    columns = np.clip(np.searchsorted(edges_x, sample_x, "right") - 1, 0, ratio.shape[1] - 1)
    rows = np.clip(np.searchsorted(edges_y, sample_y, "right") - 1, 0, ratio.shape[0] - 1)
    canvas.pixels[top:top + height, left:left + width] = colours(ratio[np.ix_(rows, columns)])

    def place(box):
        x0, y0, x1, y1 = box
        return (left + int((x0 - die_x0) / per_pixel), top + int((die_y1 - y1) / per_pixel),
                left + int(np.ceil((x1 - die_x0) / per_pixel)), top + int(np.ceil((die_y1 - y0) / per_pixel)))

    for _, box, _ in macros:
        canvas.frame(*place(box), WHITE)
    if mark is not None:
        x0, y0, x1, y1 = place(mark)
        canvas.frame(x0 - 3, y0 - 3, x1 + 3, y1 + 3, MARK, 2)
    canvas.frame(left - 1, top - 1, left + width + 1, top + height + 1, BLACK)
    return top + height


def scale_bar(canvas, left, top, width):
    canvas.text(left, top, "USAGE / ALLOWED TRACKS, BLOCKED TRACKS COUNTED AS USED")
    top += 7 * TEXT_SIZE + 6
    bar = np.linspace(0.0, SCALE_TOP, width)[None, :].repeat(16, axis=0)
    canvas.pixels[top:top + 16, left:left + width] = colours(bar)
    canvas.frame(left - 1, top - 1, left + width + 1, top + 17, BLACK)
    for step in range(6):
        value = step / 5 * SCALE_TOP
        x = left + int(round(step / 5 * (width - 1)))
        canvas.fill(x, top + 16, x + 1, top + 21, BLACK)
        label = f"{value:.1f}"
        canvas.text(min(max(x - text_width(label) // 2, left), left + width - text_width(label)), top + 24, label)
    top += 24 + 7 * TEXT_SIZE + 10
    x = left
    for colour, label in ((OVERFLOW, "OVER 1.0"), (BLOCKED, "UNDER SRAM OBSTRUCTION"),
                          (MARK, "HOTTEST 50 UM WINDOW")):
        canvas.fill(x, top, x + 16, top + 16, colour)
        canvas.frame(x, top, x + 16, top + 16, BLACK)
        x = canvas.text(x + 22, top + 1, label) + 24
    return top + 16


# ---------------------------------------------------------------- summary
def units_near(units, box, reach):
    x0, y0, x1, y1 = box
    counts = {}
    for unit, points in units.items():
        inside = ((points[:, 0] > x0 - reach) & (points[:, 0] < x1 + reach)
                  & (points[:, 1] > y0 - reach) & (points[:, 1] < y1 + reach))
        if inside.any():
            counts[unit] = int(inside.sum())
    return sorted(counts.items(), key=lambda item: -item[1])


def describe_near(units, box):
    near = units_near(units, box, REACH)
    cells = sum(count for _, count in near)
    named = [f"{unit} {count}" for unit, count in near if unit != UNNAMED][:4]
    return f"{cells} cells, registers: {', '.join(named) if named else 'none'}"


def column_table(layer_ratios, worst, edges_x, edges_y, macros):
    # The logic band lies between the two strips' pin edges.
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    middle = (edges_y[0] + edges_y[-1]) / 2
    south = max(box[3] for _, box, _ in macros if box[3] < middle)
    north = min(box[1] for _, box, _ in macros if box[1] > middle)
    rows = (centre_y > south) & (centre_y < north)
    lines = [f"Mean usage over allowed tracks in the logic band (y {south:.0f} to {north:.0f} um) "
             f"by column of {COLUMN:.0f} um",
             f"  {'x (um)':<12}" + "".join(f"{layer:>8}" for layer in LAYERS) + f"{'worst':>8}"]
    for x0 in np.arange(edges_x[0], edges_x[-1], COLUMN):
        columns = (centre_x >= x0) & (centre_x < x0 + COLUMN)
        values = [np.nanmean(ratio[np.ix_(rows, columns)]) for ratio in list(layer_ratios.values()) + [worst]]
        lines.append(f"  {x0:5.0f}-{x0 + COLUMN:<6.0f}" + "".join(f"{value:8.3f}" for value in values))
    return lines + [""]


def layer_table(title, layer_ratios, worst):
    lines = [title, f"  {'layer':<10} {'routable':>9} {'median':>7} {'max':>6} {'>=0.95':>7} {'>=1.0':>6} {'>1.0':>6}"]
    for name, ratio in list(layer_ratios.items()) + [("worst", worst)]:
        values = ratio[~np.isnan(ratio)]
        lines.append(f"  {name:<10} {values.size:>9} {np.median(values):>7.3f} {values.max():>6.3f} "
                     f"{int((values >= HOT_LIMIT).sum()):>7} {int((values >= 1.0).sum()):>6} "
                     f"{int((values > 1.0).sum()):>6}")
    return lines + [""]


def summary(router, allowed, edges_x, edges_y, macros, straps, units, hot_box):
    layer_ratios, worst = allowed
    lines = [f"GCells: {worst.shape[1]} x {worst.shape[0]} of about {edges_x[1] - edges_x[0]:.1f} um, "
             "Metal2 to Metal5, GCells under SRAM obstructions left out", ""]
    lines += layer_table("Router's usage over capacity (held-back and blocked tracks count as used)", *router)
    lines += layer_table("Usage over allowed tracks (blocked tracks count as used)", layer_ratios, worst)
    lines.append(f"Hottest windows of {WINDOW} x {WINDOW} GCells, usage over allowed tracks (mean, window in um)")
    for name, ratio in list(layer_ratios.items()) + [("worst", worst)]:
        mean, (x0, y0, x1, y1) = hottest(ratio, edges_x, edges_y)
        lines.append(f"  {name:<10} {mean:6.3f}  x {x0:7.1f} to {x1:7.1f}  y {y0:7.1f} to {y1:7.1f}")
    lines.append("")
    lines.append(f"Hottest windows of the worst layer that do not overlap, with the cells within "
                 f"{REACH:.0f} um and their registers by unit")
    for mean, box in hottest(worst, edges_x, edges_y, HOT_WINDOWS):
        lines.append(f"  {mean:6.3f}  x {box[0]:7.1f} to {box[2]:7.1f}  y {box[1]:7.1f} to {box[3]:7.1f}  "
                     f"{describe_near(units, box)}")
    lines.append("")
    lines += column_table(layer_ratios, worst, edges_x, edges_y, macros)
    x0, y0, x1, y1 = hot_box
    lines.append(f"Hottest window: x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um")
    gaps = []
    for box in straps.get("TopMetal1", []):
        gaps.append((max(box[0] - x1, x0 - box[2], 0.0), box))
    if gaps:
        gap, box = min(gaps)
        lines.append(f"Nearest TopMetal1 strap: x {box[0]:.1f} to {box[2]:.1f}, {gap:.1f} um from the window")
    gaps = []
    for name, (mx0, my0, mx1, my1), _ in macros:
        gaps.append((np.hypot(max(mx0 - x1, x0 - mx1, 0.0), max(my0 - y1, y0 - my1, 0.0)), name))
    gap, name = min(gaps)
    lines.append(f"Nearest SRAM: {name}, {gap:.1f} um away")
    lines.append("")
    lines.append("Register spread by unit, 5th to 95th percentile (um), and the mean usage over allowed")
    lines.append("tracks of the worst layer inside it")
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    for unit, points in sorted(units.items(), key=lambda item: item[1][:, 0].mean()):
        if unit == UNNAMED or len(points) < 10:
            continue
        x0, x1 = np.percentile(points[:, 0], [5, 95])
        y0, y1 = np.percentile(points[:, 1], [5, 95])
        inside = worst[np.ix_((centre_y >= y0) & (centre_y <= y1), (centre_x >= x0) & (centre_x <= x1))]
        mean = np.nanmean(inside) if np.any(~np.isnan(inside)) else float("nan")
        lines.append(f"  {unit:<28} {len(points):>5}  x {x0:7.0f} to {x1:7.0f}  y {y0:7.0f} to {y1:7.0f}  {mean:6.3f}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Routing congestion picture of the final layout")
    parser.add_argument("folder", help="folder with gcells.tsv, layers.tsv, floorplan.tsv and cells.tsv")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--top", default="fpf", help="name of the block in the title")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    try:
        edges_x, edges_y, capacity, usage = read_gcells(folder / "gcells.tsv")
        adjustments = read_adjustments(folder / "layers.tsv")
        die, macros, straps = read_floorplan(folder / "floorplan.tsv")
        units = read_units(folder / "cells.tsv")
    except MapError as error:
        print(f"FAIL {error}")
        return 1
    if not macros:
        print("FAIL no SRAM outlines in the floorplan table")
        return 1

    router = ratios(edges_x, edges_y, capacity, usage, macros, adjustments, False)
    layer_ratios, worst = ratios(edges_x, edges_y, capacity, usage, macros, adjustments, True)
    _, hot_box = hottest(worst, edges_x, edges_y)

    # Worst layer across the top, the four layers below it two by two.
    margin = 12
    gap = 16
    inner = arguments.width - 2 * margin
    small = (inner - gap) // 2
    small_height = int(round(small * (die[3] - die[1]) / (die[2] - die[0])))
    large_height = int(round(inner * (die[3] - die[1]) / (die[2] - die[0])))
    caption = 7 * TEXT_SIZE + 4
    height = (margin + caption + 8 + caption + large_height + gap + 2 * (caption + small_height + gap)
              + 2 * caption + 70 + margin)
    canvas = Canvas(arguments.width, height)
    top = margin
    canvas.text(margin, top, f"{arguments.top.upper()} GLOBAL ROUTE OF THE FINAL LAYOUT, PER GCELL")
    top += caption + 8
    top = panel(canvas, margin, top, inner, worst, edges_x, edges_y, die, macros,
                "WORST OF METAL2 TO METAL5", hot_box) + gap
    for pair in (LAYERS[:2], LAYERS[2:]):
        bottom = top
        for index, layer in enumerate(pair):
            bottom = panel(canvas, margin + index * (small + gap), top, small, layer_ratios[layer],
                           edges_x, edges_y, die, macros, layer)
        top = bottom + gap
    scale_bar(canvas, margin, top, inner)
    canvas.write_png(arguments.png)

    text = summary(router, (layer_ratios, worst), edges_x, edges_y, macros, straps, units, hot_box)
    Path(arguments.summary).write_text(text)
    print(text, end="")
    print(f"wrote {arguments.png}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
