#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Worst setup and hold paths by mode and unit
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "bist"]
CHECKS = [("setup", "slow", "slow_1p08V_125C"), ("hold", "fast", "fast_1p32V_m40C")]
PATHS_SHOWN = 5
ARITHMETIC = re.compile(r"sg13g2_(xor|xnor|a21o|a21oi|o21ai|a22oi|a221oi|maj)")
REPAIR_BUFFER = re.compile(r"^(load_slew|rebuffer|split|wire|max_length)")
HOLD_CELL = re.compile(r"^hold|^sram_hold_delay")


class PathError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_paths(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PathError(f"cannot read {path}: {error.strerror}")
    try:
        checks = json.loads(text[text.index("{"):])["checks"]
    except (ValueError, KeyError) as error:
        raise PathError(f"{path} is no path report: {error}")
    if not checks:
        raise PathError(f"{path} holds no path")
    return sorted(checks, key=lambda check: check["slack"])


def signoff_figures(path):
    try:
        return json.loads(Path(path).read_text()).get("figures", {})
    except (OSError, ValueError):
        return None


# ---------------------------------------------------------------- reading
def unit_of(pin):
    if "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    match = re.match(r"(gen_engine\[\d+\]\.[^.]+|[^.]+)\.", instance)
    return match.group(1) if match else "(top)"


def short(pin):
    return pin.replace("$_", " ").split(" ")[0] + ("/" + pin.rsplit("/", 1)[1] if "/" in pin else "")


def stages(points):
    # Cell arcs pair an input pin with the next point on the same instance.
    cells, wire = [], 0.0
    for before, after in zip(points, points[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e9
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cells.append((after["instance"], after["cell"], step))
        else:
            wire += step
    return cells, wire


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def reading(check):
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] * 1e9 if check.get("source_clock_path") else None
    capture = check["target_clock_path"][-1]["arrival"] * 1e9 if check.get("target_clock_path") else None
    arrival = check["data_arrival_time"] * 1e9
    required = check["required_time"] * 1e9
    start_cell = points[0]["cell"]
    start = points[0]["arrival"] * 1e9
    data = arrival - (launch if launch is not None else start)
    first = start - launch if launch is not None else 0.0
    cells, wire = stages(points)
    logic = [cell for cell in cells if not REPAIR_BUFFER.match(cell[0]) and not HOLD_CELL.match(cell[0])]
    buffers = [cell for cell in cells if REPAIR_BUFFER.match(cell[0])]
    holds = [cell for cell in cells if HOLD_CELL.match(cell[0]) or "dlygate" in cell[1]]
    arithmetic = [cell for cell in logic if ARITHMETIC.match(cell[1])]
    skew = capture - launch if capture is not None and launch is not None and "/" in check["startpoint"] else None
    late = check["path_type"] == "max"
    from_port = "/" not in check["startpoint"]

    if start_cell.startswith("RM_IHPSG13"):
        text = f"SRAM clock-to-output {first:.2f} ns of the {data:.2f} ns data path"
    elif check["path_group"] == "asynchronous" and from_port:
        text = (f"reset fan-out from {check['startpoint']} through {plural(len(cells), 'cell')} "
                f"({sum(cell[2] for cell in cells):.2f} ns), counted from an input delay of {start:.2f} ns "
                f"at the tree's mean arrival")
    elif check["path_group"] == "asynchronous":
        text = (f"reset fan-out from the synchronizer through {plural(len(cells), 'cell')} "
                f"({sum(cell[2] for cell in cells):.2f} ns) and {wire:.2f} ns of wire")
    elif check["type"] == "path_delay":
        text = (f"clock crossing under its max delay bound, {plural(len(logic), 'logic level')} "
                f"and {wire:.2f} ns of wire")
    elif late and len(arithmetic) * 3 >= len(logic) and len(logic) >= 8:
        text = (f"{len(logic)} logic levels, {len(arithmetic)} of them XOR or carry cells "
                f"({sum(cell[2] for cell in arithmetic):.2f} ns): an adder or multiplier column")
    elif late:
        text = (f"{plural(len(logic), 'logic level')} ({sum(cell[2] for cell in logic):.2f} ns), "
                f"{plural(len(buffers), 'repair buffer')}, {wire:.2f} ns of wire")
    elif check["type"] == "output_delay":
        text = (f"output hold against the tree's mean arrival: launch clock {launch:.2f} ns, clock-to-output "
                f"{first:.2f} ns and output buffer {data - first:.2f} ns against {required:.2f} ns")
    elif from_port:
        text = f"input port straight to its register, {data:.2f} ns of input buffer and wire"
    elif holds:
        text = (f"{plural(len(holds), 'hold buffer')} ({sum(cell[2] for cell in holds):.2f} ns) after a "
                f"clock-to-output of {first:.2f} ns")
    elif not cells:
        link = "scan link" if check["endpoint"].endswith("/SCD") else "link"
        text = f"direct {link}, clock-to-output {first:.2f} ns and no cell between"
    else:
        text = f"{plural(len(cells), 'cell')} and {wire:.2f} ns of wire, {data:.2f} ns in all"
    if skew is not None and (abs(skew) >= 0.15 or (not late and abs(skew) >= 0.01)):
        text += f"; capture clock {skew:+.2f} ns against launch"
    return text


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of every mode")
    parser.add_argument("folder", help="folder with MODE_CORNER.json path reports")
    parser.add_argument("--signoff", help="report.json of the last whole sign-off run")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, worst, failures = [], {}, []
    for mode in MODES:
        for check_name, corner, _ in CHECKS:
            try:
                checks = read_paths(Path(arguments.folder, f"{mode}_{corner}.json"))
            except PathError as error:
                failures.append(str(error))
                continue
            worst[(mode, check_name)] = checks[0]["slack"] * 1e9
            lines.append(f"{mode}, {check_name} at the {corner} corner")
            lines.append(f"  {'slack':>7}  {'start unit':<22} {'end unit':<22} startpoint -> endpoint")
            for check in checks[:PATHS_SHOWN]:
                lines.append(f"  {check['slack'] * 1e9:7.3f}  {unit_of(check['startpoint']):<22} "
                             f"{unit_of(check['endpoint']):<22} {short(check['startpoint'])} -> "
                             f"{short(check['endpoint'])}")
                lines.append(f"  {'':7}  {reading(check)}")
            lines.append("")

    figures = signoff_figures(arguments.signoff) if arguments.signoff else None
    lines.append(f"Worst slack against the last whole sign-off run, {arguments.signoff or 'none given'} (ns)")
    if figures is None:
        lines.append("  no sign-off report to compare with")
    else:
        lines.append(f"  {'mode':<6} {'check':<6} {'here':>8} {'sign-off':>9} {'difference':>11}")
        for mode in MODES:
            for check_name, _, signoff_corner in CHECKS:
                if (mode, check_name) not in worst:
                    continue
                here = worst[(mode, check_name)]
                there = figures.get(f"{check_name}_slack_{mode}_{signoff_corner}_ns")
                if there is None:
                    lines.append(f"  {mode:<6} {check_name:<6} {here:8.3f} {'-':>9}")
                else:
                    lines.append(f"  {mode:<6} {check_name:<6} {here:8.3f} {there:9.3f} {here - there:+11.3f}")
    lines += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
