#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_list.py  Change list of a metal-only change
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def rows(path, header):
    """Lines of a whitespace table, without comments, blank lines and its
    header.  Every line holds the header's fields, and its last column may
    be left out, which gives '-'."""
    found = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if fields in (header, header[:-1]):
            continue
        if len(fields) == len(header) - 1:
            fields.append("-")
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number}: {text!r} does not hold {' '.join(header)}")
        found.append(fields)
    return found


# ---------------------------------------------------------------- inputs
def read_spares(path):
    connections = rows(path, ["instance", "master", "pin", "net", "gate"])
    seen = {}
    for instance, master, pin, net, gate in connections:
        if not instance.startswith("spare_"):
            raise Unreadable(f"{path}: {instance} is no spare cell")
        if seen.get((instance, pin), net) != net:
            raise Unreadable(f"{path}: {instance}/{pin} is given two nets")
        seen[(instance, pin)] = net
    return sorted({tuple(row) for row in connections}, key=lambda row: (natural(row[0]), row[2]))


def read_nets(path):
    nets = rows(path, ["net", "cause"])
    if len({net for net, cause in nets}) != len(nets):
        raise Unreadable(f"{path} lists a net twice")
    return sorted(nets, key=lambda row: natural(row[0]))


def read_masks(path):
    """Layers that differ, from the comparison's report, which must have
    passed."""
    layers = []
    verdict = None
    table = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "layer":
            table = True
        elif fields[0].startswith(("PASS", "FAIL", "gds_xor:")):
            verdict = verdict or fields[0]
            table = False
        elif table:
            if len(fields) != 6 or not re.fullmatch(r"\d+/\d+", fields[1]):
                raise Unreadable(f"{path} line {number}: {line.strip()!r}")
            name, gds, kind, count, area, texts = fields
            try:
                count, area, texts = int(count), float(area), int(texts)
            except ValueError:
                raise Unreadable(f"{path} line {number}: {line.strip()!r}")
            if count or texts:
                layers.append((name, gds, kind, count, area, texts))
    if verdict is None:
        raise Unreadable(f"{path} has no verdict line")
    if verdict != "PASS:":
        raise Unreadable(f"{path}: the comparison failed, so there is no mask change list")
    return layers


# ---------------------------------------------------------------- list
def write(arguments, spares, nets, layers):
    cells = {row[0] for row in spares}
    lines = [
        f"# Change list of {arguments.top} {arguments.release} against {arguments.base}.",
        f"# Written by scripts/change_list.py from {arguments.spares},",
        f"# {arguments.rerouted} and {arguments.masks}.",
        "",
        f"Spare cells used: {len(cells)}",
        f"# {len(spares)} connections of the used spares, one a row.",
    ]
    width = max([len("instance")] + [len(row[0]) for row in spares])
    net_width = max([len("net")] + [len(row[3]) for row in spares] + [len(row[0]) for row in nets])
    lines.append(f"{'instance':<{width}}  {'master':<18} {'pin':<8} {'net':<{net_width}}  gate")
    for instance, master, pin, net, gate in spares:
        lines.append(f"{instance:<{width}}  {master:<18} {pin:<8} {net:<{net_width}}  {gate}")
    lines += ["", f"Nets rerouted: {len(nets)}", f"{'net':<{net_width}}  cause"]
    lines += [f"{net:<{net_width}}  {cause}" for net, cause in nets]
    lines += ["", f"Mask layers that differ: {len(layers)}",
              f"{'layer':<24} {'gds':>7}  {'shapes':>8} {'area_um2':>12} {'texts':>7}"]
    for name, gds, kind, count, area, texts in layers:
        lines.append(f"{name:<24} {gds:>7}  {count:>8} {area:>12.3f} {texts:>7}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Change list of a metal-only change")
    parser.add_argument("--spares", required=True, help="used spares' connections: instance master pin net [gate]")
    parser.add_argument("--rerouted", required=True, help="nets whose wires changed: net [cause]")
    parser.add_argument("--masks", required=True, help="report of the GDS comparison")
    parser.add_argument("--top", required=True)
    parser.add_argument("--release", required=True, help="release of the change, such as 2.1")
    parser.add_argument("--base", required=True, help="release it changes, such as 2.0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        spares = read_spares(arguments.spares)
        nets = read_nets(arguments.rerouted)
        layers = read_masks(arguments.masks)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}: {error.strerror}")
        return 1
    except (Unreadable, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    if not spares:
        print(f"FAIL {arguments.spares} lists no used spare")
        return 1
    if not nets:
        print(f"FAIL {arguments.rerouted} lists no net")
        return 1
    unrouted = sorted({row[3] for row in spares} - {net for net, cause in nets}, key=natural)
    if unrouted:
        print(f"FAIL nets that spares join but {arguments.rerouted} does not list: {' '.join(unrouted[:10])}")
        return 1
    if not layers:
        print(f"FAIL {arguments.masks} shows no layer that differs, so the GDS of the change is that of "
              f"{arguments.base}")
        return 1
    bases = [layer for layer in layers if layer[2] != "metal"]
    if bases:
        print(f"FAIL base layers differ: {', '.join(layer[0] for layer in bases)}")
        return 1
    try:
        cells = write(arguments, spares, nets, layers)
    except OSError as error:
        print(f"FAIL cannot write {arguments.out}: {error.strerror}")
        return 1
    print(f"change list: {len(cells)} spare cells with {len(spares)} connections, {len(nets)} nets rerouted, "
          f"{len(layers)} mask layers: {' '.join(layer[0] for layer in layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
