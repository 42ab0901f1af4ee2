#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# erratum_table.py  Outcome of the erratum cases on every level
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

OUTCOME = re.compile(r"^ERRATUM (\S+) (same|values|other)\b ?(\d*)")
DIFFERENCES = re.compile(r"Outputs that differ (?:\w+ )*?(?:with and )?without the fix of release 2\.1: (\d+)\.")

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="one folder of case logs a level")
parser.add_argument("--runs", required=True, help="LEVEL:DESIGN:CASES words, in column order")
parser.add_argument("--fixed", default="", help="levels that carry the fix")
parser.add_argument("--workaround", default="workaround", help="part of the name of a workaround case")
arguments = parser.parse_args()

folder = Path(arguments.folder)
runs = [run.split(":") for run in arguments.runs.split()]
levels = [level for level, _, _ in runs]
fixed = set(arguments.fixed.split())


# Outputs in which the case's two behaviours differ, from its description
def differences(cases, case):
    text = cases / (case + ".txt")
    if not text.is_file():
        return None
    match = DIFFERENCES.search(" ".join(text.read_text(errors="replace").split()))
    return int(match.group(1)) if match else None


# The erratum cases expect the outputs of the block without the fix, so a
# case that passes shows the fault where the two behaviours differ, and one
# whose outputs differ in exactly those outputs shows the fix.
def outcome(log, differing):
    if not log.is_file():
        return "no log"
    if differing is None:
        return "no count"
    for line in log.read_text(errors="replace").splitlines():
        match = OUTCOME.match(line)
        if not match or match.group(1) != log.stem:
            continue
        if match.group(2) == "same":
            return "fault" if differing > 0 else "none"
        if match.group(2) == "values":
            values = int(match.group(3))
            return "none" if values == differing else "%d of %d differ" % (values, differing)
        return "other errors"
    return "no outcome"


# ---------------------------------------------------------------- results
results = {}
counts = {}
for level, _, cases in runs:
    for log in sorted((folder / level).glob("*.log")):
        counts[(log.stem, level)] = differences(Path(cases), log.stem)
        results[(log.stem, level)] = outcome(log, counts[(log.stem, level)])
names = sorted({name for name, _ in results})
if not names:
    print("erratum: no case logs under %s" % folder)
    sys.exit(1)

# ---------------------------------------------------------------- table
# A level with the fix and a workaround case show no fault, and every other
# case shows it wherever its two behaviours differ.  A cell that differs
# from this is marked with *.
width = max(len(name) for name in names) + 2
column = max(16, max(len(level) for level in levels) + 2)
print(("%-*s%s" % (width, "case", "".join("%-*s" % (column, level) for level in levels))).rstrip())
unexpected = 0
judged = 0
for name in names:
    cells = []
    for level in levels:
        value = results.get((name, level))
        if value is None:
            cells.append("%-*s" % (column, "-"))
            continue
        judged += 1
        differing = counts[(name, level)] or 0
        shows = level not in fixed and arguments.workaround not in name and differing > 0
        good = value == ("fault" if shows else "none")
        unexpected += not good
        cells.append("%-*s" % (column, value + ("" if good else " *")))
    print(("%-*s%s" % (width, name, "".join(cells))).rstrip())

print("expected: the fault on %s where the case's behaviours differ, none on %s, none with the workaround"
      % (", ".join(level for level in levels if level not in fixed) or "no level",
         ", ".join(level for level in levels if level in fixed) or "no level"))
print("erratum: %d of %d results as expected" % (judged - unexpected, judged))
sys.exit(1 if unexpected else 0)
