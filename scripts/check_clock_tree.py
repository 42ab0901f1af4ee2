#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock_tree.py  Clock trees and the SRAM clock lead against hold
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from bisect import bisect_right
from pathlib import Path
from statistics import mean

CORNERS = ["slow", "fast"]
SRAM_COUNT = 16
SRAM_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();,:]|[^\s{}();,:"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif token == ";":
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            stack[-1].attributes[token] = unquote(tokens[i + 2])
            i += 3
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            args, current, j = [], "", i + 2
            while tokens[j] != ")":
                if tokens[j] == ",":
                    args.append(current)
                    current = ""
                else:
                    current += unquote(tokens[j])
                j += 1
            if current or args:
                args.append(current)
            i = j + 1
            if i < len(tokens) and tokens[i] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise CheckError(f"{path}: cannot parse near '{' '.join(tokens[i:i + 6])}'")
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path} holds no library")
    return libraries[0]


def numbers(values):
    return [float(word) for value in values for word in value.replace(",", " ").split()]


class Table:
    def __init__(self, library, group):
        template = library.find("lu_table_template", group.args[0]) if group.args else []
        template = template[0] if template else Group("", [])
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            axis = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        self.values = numbers(group.attributes["values"])

    def lookup(self, **point):
        if not self.variables:
            return self.values[0]
        position = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, position[0])
        columns = len(self.axes[1])
        rows = [interpolate(self.axes[1], self.values[r * columns:(r + 1) * columns], position[1])
                for r in range(len(self.axes[0]))]
        return interpolate(self.axes[0], rows, position[0])


def interpolate(axis, values, x):
    # Linear between the two nearest points, and along the end segments
    # beyond the table, as the timer does.
    if len(axis) == 1:
        return values[0]
    k = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[k]) / (axis[k + 1] - axis[k])
    return values[k] + share * (values[k + 1] - values[k])


def cell(library, name):
    found = library.find("cell", name)
    if not found:
        raise CheckError(f"library {library.args[0]} has no cell {name}")
    return found[0]


def pin_groups(cell_group, pin_name):
    # A bus bit takes the timing of its bus and of the pin ranges that hold it.
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
    found = [group for group in cell_group.find("pin", pin_name)]
    if match:
        bus, bit = match.group(1), int(match.group(2))
        for bus_group in cell_group.find("bus", bus):
            found.append(bus_group)
            for group in bus_group.groups:
                if group.kind != "pin" or not group.args:
                    continue
                span = re.fullmatch(rf"{bus}\[(\d+):(\d+)\]", group.args[0])
                if group.args[0] == pin_name or (span and min(map(int, span.groups())) <= bit <= max(map(int, span.groups()))):
                    found.append(group)
    return found


def arcs(library, cell_group, pin_name, timing_type, related=None):
    result = []
    for group in pin_groups(cell_group, pin_name):
        for timing in group.find("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if related and timing.attributes.get("related_pin") != related:
                continue
            result.append(timing)
    return result


# ---------------------------------------------------------------- corner data
def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def read_corner(folder):
    try:
        lines = Path(folder, "corner.tsv").read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {folder}/corner.tsv: {error.strerror}")
    settings = dict(line.split("\t", 1) for line in lines if "\t" in line)
    if "libraries" not in settings:
        raise CheckError(f"{folder}/corner.tsv names no libraries")
    arrivals = read_table(Path(folder, "arrivals.tsv"))
    inputs = read_table(Path(folder, "sram_inputs.tsv"))
    return settings, arrivals, inputs


def hold_uncertainty(path, clock):
    pattern = re.compile(rf"set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+{clock}\]")
    try:
        found = pattern.findall(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(found) != 1:
        raise CheckError(f"{path} sets no single hold uncertainty on {clock}")
    return float(found[0])


def derates(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = {}
    for side in ("early", "late"):
        values = set(re.findall(rf"set_timing_derate\s+-{side}\s+([0-9.]+)\s+-(?:cell|net)_delay", text))
        if len(values) != 1:
            raise CheckError(f"{path} gives no single {side} derate for cells and nets")
        found[side] = float(values.pop())
    return found


# ---------------------------------------------------------------- trees
def trees(arrivals):
    found = {}
    for row in arrivals:
        midway = (float(row["early"]) + float(row["late"])) / 2
        found.setdefault(row["tree"], {})[row["pin"]] = midway
    return found


def spread(times):
    values = list(times.values())
    return min(values), max(values), max(values) - min(values), mean(values)


# ---------------------------------------------------------------- hold need
def hold_need(settings, inputs, uncertainty, derate, register_arrivals, sram_arrivals):
    libraries = [parse_liberty(path) for path in settings["libraries"].split()]
    master = settings["sram_master"]
    sram = None
    cells = {}
    for library in libraries:
        for group in library.find("cell"):
            cells[group.args[0]] = (library, group)
            if group.args[0] == master:
                sram = (library, group)
    if sram is None:
        raise CheckError(f"no Liberty view of {master}")

    # Largest hold of an SRAM input at the slews seen there and at its clock pin.
    hold = (-1e9, "")
    for row in inputs:
        pin_name = row["pin"].rsplit("/", 1)[1]
        checks = arcs(*sram, pin_name, "hold_rising")
        if not checks:
            raise CheckError(f"{master} has no hold check on {pin_name}")
        for check in checks:
            related = check.attributes.get("related_pin")
            clock_slew = float(row["bist_clock_slew" if related == "A_BIST_CLK" else "clock_slew"])
            for table_kind, slew_column in (("rise_constraint", "slew_rise"), ("fall_constraint", "slew_fall")):
                for group in check.find(table_kind):
                    value = Table(sram[0], group).lookup(related_pin_transition=clock_slew,
                                                         constrained_pin_transition=float(row[slew_column]))
                    if value > hold[0]:
                        hold = (value, f"{row['pin']} ({table_kind.split('_')[0]}, data slew "
                                       f"{float(row[slew_column]):.3f}, clock slew {clock_slew:.3f})")

    # Shortest launch: clock-to-output at the smallest load of the table and
    # the clock slew at the register, then the fixed delay cells.
    def smallest(library, cell_group, pin_name, timing_type, input_slew):
        best = None
        for timing in arcs(library, cell_group, pin_name, timing_type):
            for kind in ("cell_rise", "cell_fall"):
                for group in timing.find(kind):
                    table = Table(library, group)
                    load = min(table.axes[table.variables.index("total_output_net_capacitance")])
                    value = table.lookup(input_net_transition=input_slew, total_output_net_capacitance=load)
                    best = value if best is None else min(best, value)
        if best is None:
            raise CheckError(f"{cell_group.args[0]} has no {timing_type} arc to {pin_name}")
        return best

    launch = (1e9, "")
    launching = set()
    for row in inputs:
        if row["register_cell"] not in cells:
            raise CheckError(f"no Liberty view of {row['register_cell']}, which drives {row['pin']}")
        library, register = cells[row["register_cell"]]
        output = "Q" if any(group.args == ["Q"] for group in register.find("pin")) else "X"
        delay = smallest(library, register, output, "rising_edge", float(row["register_clock_slew"]))
        fixed = 0.0
        names = []
        for entry in filter(None, row["delay_cells"].split(",")):
            name, rise, fall = entry.split(":")
            library, delay_cell = cells[name]
            fixed += min(smallest(library, delay_cell, "X", "combinational", float(rise)),
                         smallest(library, delay_cell, "X", "combinational", float(fall)))
            names.append(name)
        launching.add(row["register"])
        if delay + fixed < launch[0]:
            through = f" and {', '.join(names)}" if names else ""
            launch = (delay + fixed, f"{row['register']} ({row['register_cell']}{through}) into {row['pin']}")

    # A launching register can run ahead of the registers' mean.  The need
    # is taken at nominal delays.  The clock paths part at the clock port,
    # so the 5% derates would act on the whole of both insertion delays;
    # that figure is reported beside it, and the sign-off hold check applies
    # the derates to every SRAM input path with its wires.
    register_mean = mean(register_arrivals.values())
    launch_arrivals = [time for pin, time in register_arrivals.items() if pin.rsplit("/", 1)[0] in launching]
    if not launch_arrivals:
        raise CheckError("no clock arrival at the registers that launch into the SRAMs")
    earliest = min(launch_arrivals)
    latest_sram = max(sram_arrivals.values())
    variation = (1 - derate["early"]) * earliest + (derate["late"] - 1) * latest_sram
    return {
        "hold": hold, "uncertainty": uncertainty, "launch": launch,
        "launch_derated": derate["early"] * launch[0], "variation": variation,
        "register_spread": register_mean - earliest,
        "need": hold[0] + uncertainty - launch[0] + register_mean - earliest,
        "derated_need": hold[0] + uncertainty - derate["early"] * launch[0] + variation + register_mean - earliest,
        "launching": len(launching),
    }


# ---------------------------------------------------------------- main
def check_corner(folder, corner, constraints):
    settings, arrivals, inputs = read_corner(folder)
    if settings.get("corner") != corner:
        raise CheckError(f"{folder} holds the {settings.get('corner')} corner, not {corner}")
    found = trees(arrivals)
    registers = found.get("clk_registers", {})
    srams = found.get("clk_sram", {})
    port = found.get("reg_clk_registers", {})
    if not registers or not port:
        raise CheckError("no register clock pins of clk or reg_clk")
    expected = {f"{sram}/{pin}" for sram in {name.rsplit('/', 1)[0] for name in srams} for pin in SRAM_CLOCK_PINS}
    if len(srams) != SRAM_COUNT * len(SRAM_CLOCK_PINS) or set(srams) != expected:
        raise CheckError(f"{len(srams)} SRAM clock pins with a clk arrival, not {SRAM_COUNT * len(SRAM_CLOCK_PINS)}")
    need = hold_need(settings, inputs, hold_uncertainty(constraints, "clk"), derates(constraints), registers, srams)
    register_mean = mean(registers.values())
    leads = {pin: register_mean - time for pin, time in srams.items()}
    return {"registers": spread(registers), "srams": spread(srams), "port": spread(port),
            "counts": (len(registers), len(srams), len(port), len(inputs)),
            "lead": (min(leads.values()), mean(leads.values()), min(leads, key=leads.get)), "need": need,
            "planned": settings.get("planned_lead", "?"), "sram_pins": set(srams)}


def report(corner, result, derated):
    lines = [f"{corner} corner, functional constraints, propagated clocks, arrivals midway between early and late"]
    lines.append(f"  {'tree':<34} {'pins':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8} {'mean ns':>8}")
    for label, key, count in (("clk registers", "registers", 0), ("clk SRAM A_CLK and A_BIST_CLK", "srams", 1),
                              ("reg_clk registers", "port", 2)):
        low, high, skew, average = result[key]
        lines.append(f"  {label:<34} {result['counts'][count]:>6} {low:>8.3f} {high:>8.3f} {skew:>8.3f} {average:>8.3f}")
    least, average, pin = result["lead"]
    need = result["need"]
    lines.append(f"  SRAM lead on the register mean: least {least:.3f} ns ({pin}), mean {average:.3f} ns; "
                 f"the clock tree stage aims at {result['planned']} ns at the slow corner")
    lines.append(f"  hold need = hold {need['hold'][0]:.3f} + uncertainty {need['uncertainty']:.3f}"
                 f" - launch {need['launch'][0]:.3f} + register spread {need['register_spread']:.3f}"
                 f" = {need['need']:.3f} ns, margin {least - need['need']:.3f} ns")
    judged = "judged" if derated else "not judged"
    lines.append(f"  with the derates on both insertion delays ({judged}): hold {need['hold'][0]:.3f}"
                 f" + uncertainty {need['uncertainty']:.3f} - launch {need['launch_derated']:.3f}"
                 f" + derates {need['variation']:.3f} + register spread {need['register_spread']:.3f}"
                 f" = {need['derated_need']:.3f} ns, margin {least - need['derated_need']:.3f} ns")
    lines.append(f"    hold:   {need['hold'][1]}")
    lines.append(f"    launch: {need['launch'][0]:.3f} ns before the early derate, {need['launch'][1]}")
    lines.append(f"    {result['counts'][3]} SRAM inputs timed, launched by {need['launching']} registers")
    return lines


# ---------------------------------------------------------------- sign-off hold
def signoff_sram_hold(folder, corner_name, srams):
    """Worst hold slack at an SRAM input in the sign-off run's own tables."""
    instances = {pin.rsplit("/", 1)[0] for pin in srams}
    if not instances:
        raise CheckError("no SRAM clock pins were read, so no SRAM is known")
    tables = sorted(Path(folder).glob(f"*/{corner_name}/sta.tsv"))
    if not tables:
        raise CheckError(f"no sign-off timing tables for {corner_name} in {folder}")
    worst = None
    for table in tables:
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) < 6 or fields[:3] != ["slack", "min", "hold"]:
                continue
            if fields[5].rsplit("/", 1)[0] in instances:
                slack = float(fields[4])
                if worst is None or slack < worst[0]:
                    worst = (slack, table.parts[-3], fields[5])
    if worst is None:
        raise CheckError(f"the sign-off tables for {corner_name} time no SRAM input for hold")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Clock trees of the final layout and the SRAM clock lead")
    parser.add_argument("folder", help="folder with one subfolder of session outputs per corner")
    parser.add_argument("--constraints", required=True, help="SDC with the clocks' uncertainty and derates")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--derated", action="store_true",
                        help="judge the lead also with the derates on both insertion delays")
    parser.add_argument("--signoff-timing", help="timing folder of the level's sign-off run, for its SRAM input hold")
    parser.add_argument("--signoff-corner", default="fast_1p32V_m40C", help="sign-off corner of that hold figure")
    arguments = parser.parse_args()

    lines, failures, sram_pins = [], [], set()
    for corner in arguments.corners:
        try:
            result = check_corner(Path(arguments.folder, corner), corner, arguments.constraints)
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        lines += report(corner, result, arguments.derated) + [""]
        least = result["lead"][0]
        need = result["need"]["need"]
        if least < need:
            failures.append(f"{corner}: SRAM clock lead {least:.3f} ns is below the hold need {need:.3f} ns")
        derated_need = result["need"]["derated_need"]
        if arguments.derated and least < derated_need:
            failures.append(f"{corner}: SRAM clock lead {least:.3f} ns is below the derated hold need {derated_need:.3f} ns")
        sram_pins |= result["sram_pins"]

    # The sign-off hold check times every SRAM input path with its wires,
    # the derates and the common clock path's credit.
    if arguments.signoff_timing:
        try:
            slack, mode, pin = signoff_sram_hold(arguments.signoff_timing, arguments.signoff_corner, sram_pins)
            lines.append(f"sign-off hold at SRAM inputs, {arguments.signoff_corner}: worst {slack:+.3f} ns ({mode}, {pin})")
            if slack < 0:
                failures.append(f"sign-off hold at {pin} is {slack:.3f} ns")
        except CheckError as error:
            failures.append(f"sign-off hold at SRAM inputs: {error}")
        lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    corners = " and ".join(arguments.corners)
    lines.append("FAIL clock tree" if failures else f"PASS clock tree: the SRAM clock lead covers hold at the {corners} corner")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
