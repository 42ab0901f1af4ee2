#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_report.py  IR drop and electromigration report of one grid run
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

# The specification holds the static drop to 2% per rail at 1.25 times the
# stress run's power.  Static drop is linear in the current, so the drop at
# the analysed power is scaled by this factor.
POWER_FACTOR = 1.25
EM_USE_LIMIT = 0.70


class ReportError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_masters(netlist):
    """Master of every instance of the logical netlist, by plain name."""
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        raise ReportError(f"{netlist} holds no instances")
    return masters


def read_voltages(path, reference):
    """Each supply terminal's drop from the rail's reference, in volts."""
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    with stream:
        for row in csv.DictReader(stream):
            rows.append((abs(float(row["Voltage"]) - reference), row["Instance"].replace("\\", ""),
                         row["Terminal"], float(row["X location"]), float(row["Y location"])))
    if not rows:
        raise ReportError(f"{path} holds no terminals")
    return rows


def read_density(path):
    """Header, per-layer worst and per-tap tables of the current-density check."""
    text = Path(path).read_text()
    if not re.search(r"^(PASS|FAIL):", text, re.M):
        raise ReportError(f"{path} holds no verdict of the current-density check")
    header = [line for line in text.splitlines() if line.startswith(("Limit:", "Assumed:"))]
    layer_line = re.compile(r"^\s+(\S+)\s+(wire|via|macro pin)\s+(\d+)\s+([\d.]+)\s+(mA/um|mA/cut)\s+([\d.]+)"
                            r"\s+([\d.]+)%\s+(\(.*\))$")
    tap_line = re.compile(r"^\s+(\S+)\s+(\S+)\s+(\(.*?\))\s+([\d.]+) mA\s+([\d.]+) mA\s+([\d.]+)%$")
    layers, taps = [], []
    net = None
    for line in text.splitlines():
        match = re.match(r"^(\w+): \d+ segments$", line)
        if match:
            net = match.group(1)
            continue
        match = layer_line.match(line)
        if net and match:
            layer, kind, items, worst, unit, limit, use, at = match.groups()
            layers.append({"net": net, "layer": layer, "kind": kind, "items": int(items), "worst": float(worst),
                           "unit": unit, "limit": float(limit), "use": float(use), "at": at})
            continue
        match = tap_line.match(line)
        if net and match and match.group(1) == net:
            _, layer, at, current, limit, use = match.groups()
            taps.append({"net": net, "layer": layer, "at": at, "current": float(current),
                         "limit": float(limit), "use": float(use)})
    if not layers or not taps:
        raise ReportError(f"{path} holds no layer or tap table")
    return header, layers, taps


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        raise ReportError("git rev-parse HEAD failed: " + head.stderr.strip())
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    note = ", with local changes to tracked files" if changed.stdout.strip() else ""
    return head.stdout.strip() + note


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="IR drop and electromigration report of a grid analysis")
    parser.add_argument("--top", default="fpf", help="block name, for the title")
    parser.add_argument("--run", required=True, help="what the analysis ran, for the title")
    parser.add_argument("--grid", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--density", required=True, help="output of check_current_density.py on that folder")
    parser.add_argument("--netlist", required=True, help="logical netlist, for the instances that draw current")
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--drop-limit", type=float, required=True, help="per cent at the analysed power")
    parser.add_argument("--scale", type=float, help="analysed power over the run's own; read from grid.txt if absent")
    parser.add_argument("--worst", type=int, default=10, help="instances listed per rail")
    arguments = parser.parse_args()

    failures = []
    try:
        grid = Path(arguments.grid)
        masters = read_masters(arguments.netlist)
        header, layers, taps = read_density(arguments.density)
        rails = {"VDD": read_voltages(grid / "VDD.voltage.csv", arguments.supply),
                 "VSS": read_voltages(grid / "VSS.voltage.csv", 0.0)}
        revision = commit()
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    # The analysis may have run at a multiple of the run's power, which
    # its summary states.
    stated = ""
    if (grid / "grid.txt").is_file():
        stated = (grid / "grid.txt").read_text().splitlines()[0].strip()
    scale = arguments.scale
    match = re.search(r"\(scale ([\d.]+)\)", stated)
    if scale is None and match:
        scale = float(match.group(1))
    elif scale is not None and match and float(match.group(1)) != scale:
        print(f"FAIL: {grid / 'grid.txt'} gives scale {match.group(1)}, not {scale:g}")
        return 1
    if scale is None:
        print(f"FAIL: neither --scale nor {grid / 'grid.txt'} gives the scale of the analysed power")
        return 1

    vdd_taps = [tap for tap in taps if tap["net"] == "VDD"]
    power_mw = sum(tap["current"] for tap in vdd_taps) * arguments.supply
    limit_scaled = arguments.drop_limit * POWER_FACTOR
    factor = POWER_FACTOR / scale

    print(f"{arguments.top} supply grid: {arguments.run}")
    print()
    print(f"  {'run':<12} {grid}")
    print(f"  {'commit':<12} {revision}")
    scaled_note = f", {scale:g} times the run's own {power_mw / scale:.2f} mW" if scale != 1.0 else ""
    print(f"  {'power':<12} {power_mw:.2f} mW, the current of the five VDD taps at {arguments.supply:.2f} V"
          f"{scaled_note}")
    if stated:
        print(f"  {'analysis':<12} {stated}")
    print(f"  {'drop limit':<12} {limit_scaled:.1f}% of the supply per rail at {POWER_FACTOR:g} times the run's power; "
          f"the drop is scaled by {factor:g} to that power")
    print(f"  {'EM limit':<12} {100 * EM_USE_LIMIT:.0f}% of the technology LEF's DC current limit at 125 C, "
          f"judged at the analysed power")
    for line in header:
        print(f"  {'':<12} {line}")

    # drop per rail
    print()
    print("1 Static drop")
    print()
    print(f"  {'rail':<5} {'drop_mV':>8} {'drop_%':>7} {'x' + format(POWER_FACTOR, 'g') + '_%':>7} "
          f"{'limit_%':>7}  {'result':<6} worst terminal")
    for net, rows in rails.items():
        drop, instance, terminal, x, y = max(rows)
        scaled = 100 * drop / arguments.supply * factor
        result = "pass" if scaled <= limit_scaled else "FAIL"
        if result == "FAIL":
            failures.append(f"{net} drops {scaled:.3f}% at {POWER_FACTOR:g} times the power, over {limit_scaled:.1f}%")
        print(f"  {net:<5} {1e3 * drop:>8.2f} {100 * drop / arguments.supply:>7.3f} {scaled:>7.3f} "
              f"{limit_scaled:>7.2f}  {result:<6} {instance}/{terminal} ({x:.2f}, {y:.2f})")
    for net, rows in rails.items():
        print()
        print(f"  Worst instances on {net}, fill cells aside")
        print(f"  {'drop_mV':>8}  {'master':<32} {'x_um':>9} {'y_um':>9}  instance")
        seen = set()
        for drop, instance, terminal, x, y in sorted(rows, reverse=True):
            if instance not in masters or instance in seen:
                continue
            seen.add(instance)
            print(f"  {1e3 * drop:>8.2f}  {masters[instance]:<32} {x:>9.2f} {y:>9.2f}  {instance}")
            if len(seen) == arguments.worst:
                break

    # current per tap
    print()
    print("2 Current per tap")
    print()
    print(f"  {'net':<4} {'layer':<10} {'centre (um)':<20} {'current_mA':>10} {'dc_125C':>9} {'use_%':>6}  result")
    for tap in taps:
        result = "pass" if tap["use"] < 100 * EM_USE_LIMIT else "FAIL"
        if result == "FAIL":
            failures.append(f"{tap['net']} tap at {tap['at']} at {tap['use']:.1f}% of the DC limit")
        print(f"  {tap['net']:<4} {tap['layer']:<10} {tap['at']:<20} {tap['current']:>10.3f} {tap['limit']:>9.3f} "
              f"{tap['use']:>6.1f}  {result}")
    for net in rails:
        total = sum(tap["current"] for tap in taps if tap["net"] == net)
        print(f"  {net:<4} together {total:.3f} mA")

    # worst strap and via per layer
    print()
    print("3 Worst strap and via per layer")
    print()
    print(f"  {'net':<4} {'layer':<10} {'kind':<9} {'items':>7} {'worst':>9} {'unit':<6} {'dc_125C':>7} {'use_%':>6}  "
          f"{'result':<6} at (um)")
    for entry in layers:
        result = "pass" if entry["use"] < 100 * EM_USE_LIMIT else "FAIL"
        if result == "FAIL":
            failures.append(f"{entry['net']} {entry['kind']} on {entry['layer']} at {entry['use']:.1f}% of the DC limit")
        print(f"  {entry['net']:<4} {entry['layer']:<10} {entry['kind']:<9} {entry['items']:>7} {entry['worst']:>9.4f} "
              f"{entry['unit']:<6} {entry['limit']:>7.3f} {entry['use']:>6.1f}  {result:<6} {entry['at']}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    worst_use = max([entry["use"] for entry in layers] + [tap["use"] for tap in taps])
    print(f"PASS: {arguments.run}: drop within {limit_scaled:.1f}% at {POWER_FACTOR:g} times the power, "
          f"current density at most {worst_use:.1f}% of the DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
