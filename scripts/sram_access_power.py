#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_access_power.py  SRAM power at one access per cycle
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class LibertyError(Exception):
    pass


def group_body(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    if opening < 0:
        raise LibertyError("unbalanced braces")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise LibertyError("unbalanced braces")


def groups(text, name):
    """The bodies of every group of this name at any depth."""
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*{{", text):
        yield match.group(1).strip().strip('"'), group_body(text, match.start())


def scalar(body, name):
    for _, table in groups(body, name):
        values = re.search(r'values\s*\(\s*"?\s*([-+0-9.eE]+)', table)
        if values:
            return float(values.group(1))
    return 0.0


def clock_energies(text, clock):
    """Energy per rising clock edge in pJ, by the when condition."""
    for pin, body in groups(text, "pin"):
        if pin == clock:
            break
    else:
        raise LibertyError(f"no pin {clock}")
    energies = {}
    for _, power in groups(body, "internal_power"):
        when = re.search(r'when\s*:\s*"([^"]*)"', power)
        if not when:
            continue
        condition = frozenset(when.group(1).replace(" ", "").split("&"))
        energies[condition] = scalar(power, "rise_power") + scalar(power, "fall_power")
    return energies


def main():
    parser = argparse.ArgumentParser(description="SRAM power at one access per cycle, half reads, half writes")
    parser.add_argument("--lib", required=True, help="Liberty view of the SRAM")
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--port", default="A_BIST_", help="prefix of the port's pins (A_ or A_BIST_)")
    arguments = parser.parse_args()

    try:
        text = open(arguments.lib).read()
    except OSError as error:
        print(f"FAIL: cannot read {arguments.lib}: {error.strerror}")
        return 1
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    units = re.search(r'leakage_power_unit\s*:\s*"?1(nW|uW|pW|mW)', text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)", text)
    if not units or not leakage:
        print("FAIL: the Liberty gives no cell leakage or its unit")
        return 1
    leakage_w = float(leakage.group(1)) * {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[units.group(1)]

    # Internal energy is in pJ, since loads are in pF and voltages in V.
    prefix = arguments.port
    enable, write, read = f"{prefix}MEN", f"{prefix}WEN", f"{prefix}REN"
    try:
        energies = clock_energies(text, f"{prefix}CLK")
    except LibertyError as error:
        print(f"FAIL: {arguments.lib}: {error}")
        return 1
    write_condition = frozenset({enable, write, f"!{read}"})
    read_condition = frozenset({enable, f"!{write}", read})
    if write_condition not in energies or read_condition not in energies:
        print(f"FAIL: no internal power of {prefix}CLK for a plain write and a plain read")
        return 1
    write_pj = energies[write_condition]
    read_pj = energies[read_condition]
    access_pj = (write_pj + read_pj) / 2
    power_w = access_pj * 1e-12 * arguments.clock_mhz * 1e6 + leakage_w

    print(f"{'write':<24} {write_pj:9.4f} pJ")
    print(f"{'read':<24} {read_pj:9.4f} pJ")
    print(f"{'access, mean':<24} {access_pj:9.4f} pJ")
    print(f"{'leakage':<24} {leakage_w * 1e6:9.4f} uW")
    print(f"{'power at ' + format(arguments.clock_mhz, 'g') + ' MHz':<24} {power_w * 1e3:9.4f} mW")
    print(f"macro_w {power_w:.6e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
