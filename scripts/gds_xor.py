#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py  Layer-by-layer exclusive-or of two GDS files
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

BASE_SAMPLES = ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- kit layers
def read_layer_names(path):
    """Name of each (layer, datatype) in the kit's layer properties."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Unreadable(f"{path} names no layer")
    return names


def read_metal_stack(path):
    """GDS layer numbers of Metal1 and every via and metal above it, from
    the connectivity of the kit's technology file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    connectivity = root.find("connectivity")
    if connectivity is None:
        raise Unreadable(f"{path} has no connectivity")
    upward = {}
    for connection in connectivity.iter("connection"):
        parts = [part.strip() for part in (connection.text or "").split(",")]
        if len(parts) == 3:
            upward.setdefault(parts[0], []).append((parts[1], parts[2]))
    symbols = {}
    for symbol in connectivity.iter("symbols"):
        match = re.match(r"\s*(\w+)\s*=\s*'(\d+)/\d+", symbol.text or "")
        if match:
            symbols[match.group(1)] = int(match.group(2))

    stack = ["Metal1"]
    while len(upward.get(stack[-1], [])) == 1:
        via, metal = upward[stack[-1]][0]
        stack += [via, metal]
    missing = [name for name in stack if name not in symbols]
    if len(stack) < 3 or missing:
        raise Unreadable(f"{path}: the stack above Metal1 cannot be read ({' '.join(missing) or 'no via'})")
    return stack, {symbols[name] for name in stack}


# ---------------------------------------------------------------- layouts
def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} holds no cell {top_name}")
    if top.cell_index() not in list(layout.each_top_cell()):
        raise Unreadable(f"{path}: {top_name} is not a top cell")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def texts(layout, top, index):
    found = set()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def exclusive_or(old, new, keys, tile_um, threads):
    """Merged exclusive-or of every layer, computed tile by tile."""
    processor = kdb.TilingProcessor()
    processor.dbu = new[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    empty = kdb.Layout()
    empty_cell = empty.create_cell("EMPTY")
    empty_layer = empty.layer(0, 0)
    results = {}
    for number, key in enumerate(keys):
        for tag, (layout, top, layers) in (("a", old), ("b", new)):
            if key in layers:
                processor.input(f"{tag}{number}", layout, top.cell_index(), layers[key])
            else:
                processor.input(f"{tag}{number}", empty, empty_cell.cell_index(), empty_layer)
        results[key] = kdb.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("layer-by-layer exclusive-or")
    for region in results.values():
        region.merge()
    return results


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer exclusive-or of two GDS files")
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell that both must hold")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--report", help="write the mask change list here")
    parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    start = time.time()
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        names = read_layer_names(arguments.layers)
        stack, metal_numbers = read_metal_stack(arguments.technology)
        known = {name.split(".")[0] for name in names.values()}
        absent = [name for name in BASE_SAMPLES if name not in known]
        if absent:
            raise Unreadable(f"{arguments.layers} names no {' '.join(absent)}")
        old = read_layout(arguments.old, arguments.top)
        new = read_layout(arguments.new, arguments.top)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        print(f"FAIL database units differ: {old[0].dbu} and {new[0].dbu} um")
        return 1

    keys = sorted(set(old[2]) | set(new[2]))
    differences = exclusive_or(old, new, keys, arguments.tile, arguments.threads)

    # Layers outside the kit's layer properties are held as base layers.
    say(f"# Mask change list of {arguments.top}, written by scripts/gds_xor.py from")
    say(f"#   old {arguments.old}")
    say(f"#   new {arguments.new}")
    say(f"# Metal layers are {stack[0]} to {stack[-1]} with their vias; every other layer is a base layer.")
    say(f"# Shapes are flattened from {arguments.top} and compared in tiles of {arguments.tile:g} um.")
    say(f"{'layer':<24} {'gds':>7}  {'class':<5} {'shapes':>8} {'area_um2':>12} {'texts':>7}")
    faults = []
    changed = []
    for key in keys:
        name = names.get(key, "unnamed")
        kind = "metal" if key[0] in metal_numbers else "base"
        region = differences[key]
        area = region.area() * old[0].dbu ** 2
        count = region.count()
        old_texts = texts(old[0], old[1], old[2].get(key))
        new_texts = texts(new[0], new[1], new[2].get(key))
        text_count = len(old_texts ^ new_texts)
        say(f"{name:<24} {key[0]:>3}/{key[1]:<3}  {kind:<5} {count:>8} {area:>12.3f} {text_count:>7}")
        if count or text_count:
            changed.append(f"{name} ({key[0]}/{key[1]})")
            if kind == "base":
                box = region.bbox().to_dtype(old[0].dbu) if count else None
                faults.append(f"base layer {name} ({key[0]}/{key[1]}) differs: {count} shapes, {area:.3f} um2, "
                              f"{text_count} texts" + (f", within {box}" if box else ""))
    only = sorted((set(old[2]) ^ set(new[2])))
    for key in only:
        side = "old" if key in old[2] else "new"
        say(f"# layer {key[0]}/{key[1]} is only in the {side} GDS")

    for fault in faults:
        say(f"FAIL {fault}")
    elapsed = time.time() - start
    if faults:
        say(f"gds_xor: {len(faults)} base layers differ, {len(changed)} layers in all, {elapsed:.0f} s")
    elif changed:
        say(f"PASS: base layers identical, {len(changed)} metal layers differ: {', '.join(changed)} "
            f"({len(keys)} layers, {elapsed:.0f} s)")
    else:
        say(f"PASS: no difference on {len(keys)} layers ({elapsed:.0f} s)")

    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL cannot write {arguments.report}: {error.strerror}")
            return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
