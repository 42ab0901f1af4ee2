#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_access_power.py  SRAM power from the Liberty's access energy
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


def read_counts(path, prefix):
    """Cycles by pin state for each macro, from the counting bench's table."""
    cycles = None
    macros = {}
    for line in open(path):
        words = line.split()
        if line.startswith("SRAM COUNT cycles"):
            cycles = int(words[3])
            first_ns, last_ns = float(words[5]), float(words[7])
        elif line.startswith("SRAM COUNT macro"):
            if len(words) != 24:
                raise LibertyError(f"unreadable count line: {line.strip()}")
            slot, bank, kind = int(words[4]), int(words[6]), words[7]
            states = [int(word) for word in words[8:16]] if prefix == "A_" else [int(word) for word in words[16:24]]
            name = f"u_linebuf.g_slot[{slot}].g_bank[{bank}].u_{kind}.u_macro"
            macros[name] = states
        elif line.startswith("SRAM COUNT"):
            raise LibertyError(f"unreadable count line: {line.strip()}")
    if cycles is None or len(macros) != 16:
        raise LibertyError(f"{path} holds {len(macros)} macros and {'no' if cycles is None else 'a'} cycle count")
    for name, states in macros.items():
        if sum(states) != cycles:
            raise LibertyError(f"{name}: {sum(states)} state cycles against {cycles} counted")
    return cycles, (last_ns - first_ns) / (cycles - 1), macros


def main():
    parser = argparse.ArgumentParser(description="SRAM power from the Liberty's energy per clock edge")
    parser.add_argument("--lib", required=True, help="Liberty view of the SRAM")
    parser.add_argument("--clock-mhz", type=float, help="one access per cycle, half reads, half writes")
    parser.add_argument("--counts", help="cycles by pin state of each macro, from the counting bench")
    parser.add_argument("--port", default="A_BIST_", help="prefix of the port's pins (A_ or A_BIST_)")
    arguments = parser.parse_args()
    if (arguments.clock_mhz is None) == (arguments.counts is None):
        print("FAIL: give either --clock-mhz or --counts")
        return 1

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

    # State code: MEN, WEN and REN as a binary number.
    def condition(code):
        return frozenset(("" if code & bit else "!") + pin for bit, pin in ((4, enable), (2, write), (1, read)))

    missing = [code for code in range(8) if condition(code) not in energies]
    if missing:
        print(f"FAIL: no internal power of {prefix}CLK for states {missing} (MEN WEN REN)")
        return 1
    write_pj = energies[condition(6)]
    read_pj = energies[condition(5)]

    if arguments.clock_mhz is not None:
        access_pj = (write_pj + read_pj) / 2
        power_w = access_pj * 1e-12 * arguments.clock_mhz * 1e6 + leakage_w
        print(f"{'write':<24} {write_pj:9.4f} pJ")
        print(f"{'read':<24} {read_pj:9.4f} pJ")
        print(f"{'access, mean':<24} {access_pj:9.4f} pJ")
        print(f"{'leakage':<24} {leakage_w * 1e6:9.4f} uW")
        print(f"{'power at ' + format(arguments.clock_mhz, 'g') + ' MHz':<24} {power_w * 1e3:9.4f} mW")
        print(f"macro_w {power_w:.6e}")
        return 0

    # Each counted cycle has one rising clock edge, whose energy depends on
    # the state of the three enables at that edge.  The pins' own energies
    # (address, data, enables) are below 0.1 pJ a toggle and are left out.
    try:
        cycles, period_ns, macros = read_counts(arguments.counts, prefix)
    except (OSError, LibertyError) as error:
        print(f"FAIL: {error}")
        return 1
    seconds = cycles * period_ns * 1e-9
    print(f"{cycles} cycles of {period_ns:.3f} ns counted; energy per rising edge of {prefix}CLK by state:")
    for code in range(8):
        print(f"  {'MEN' if code & 4 else '!MEN':>5} {'WEN' if code & 2 else '!WEN':>5} {'REN' if code & 1 else '!REN':>5}"
              f"  {energies[condition(code)]:9.4f} pJ")
    print(f"{'macro':<48} {'reads':>7} {'writes':>7} {'idle_wen':>8} {'power_uW':>9}")
    total_w = 0.0
    table = []
    for name, states in sorted(macros.items()):
        energy_pj = sum(states[code] * energies[condition(code)] for code in range(8))
        power_w = energy_pj * 1e-12 / seconds + leakage_w
        total_w += power_w
        table.append((name, power_w))
        reads = states[5] + states[7]
        writes = states[6] + states[7]
        print(f"{name:<48} {reads:7d} {writes:7d} {states[2] + states[3]:8d} {power_w * 1e6:9.2f}")
    print(f"{'all macros':<48} {'':7} {'':7} {'':8} {total_w * 1e6:9.2f}")
    for name, power_w in table:
        print(f"macro_w {name} {power_w:.6e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
