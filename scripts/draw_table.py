#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# draw_table.py  Table of mutant draws from their sign-off reports
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path

BARS = ("all", "control")
COUNT = re.compile(r"(\d+) of (\d+) caught(?: \((\d+) others? proved equivalent\))?")


def read_draw(folder):
    report = folder / "report.json"
    if not report.is_file():
        return None, "no report"
    try:
        data = json.loads(report.read_text())
        mutants = data["checks"]["mutants"]
        items = {item["name"]: item for item in mutants["items"]}
    except (ValueError, KeyError, TypeError) as error:
        return None, f"report unreadable ({type(error).__name__})"

    draw = {}
    for bar in BARS:
        item = items.get(bar)
        if item is None:
            return None, f"no '{bar}' item"
        match = COUNT.search(item.get("text", ""))
        if match is None or item.get("status") not in ("pass", "fail"):
            return None, f"'{bar}' item not parsed"
        draw[bar] = {
            "caught": int(match.group(1)),
            "drawn": int(match.group(2)),
            "equivalent": int(match.group(3) or 0),
            "passed": item["status"] == "pass",
        }

    # The survivors come from the list of every mutant of the draw.
    listing = folder / "mutants" / "mutants.csv"
    if not listing.is_file():
        return None, "no mutants.csv"
    survivors = {bar: [] for bar in BARS}
    with listing.open() as stream:
        for row in csv.DictReader(stream):
            if row.get("verdict") == "survived" and row.get("draw") in survivors:
                survivors[row["draw"]].append(f"{row['number']}: {row['change']}")
    for bar in BARS:
        expected = draw[bar]["drawn"] - draw[bar]["caught"]
        if len(survivors[bar]) != expected:
            return None, f"'{bar}': {len(survivors[bar])} survivors listed, {expected} in the report"
        draw[bar]["survivors"] = survivors[bar]
    return draw, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path, help="folder holding seed-N run folders")
    parser.add_argument("--seeds", required=True, help="seeds, separated by spaces")
    parser.add_argument("--level", required=True)
    parser.add_argument("--survivors", action="store_true", help="list each survivor")
    args = parser.parse_args()

    seeds = args.seeds.split()
    if not seeds:
        print("draw_table: no seeds given")
        return 1

    lines = [f"Mutant draws of {args.level}", ""]
    lines.append(f"{'Seed':>6}  {'All':>12}  {'Control':>12}  Result")
    failed = 0
    details = []
    for seed in seeds:
        draw, reason = read_draw(args.runs / f"seed-{seed}")
        if draw is None:
            failed += 1
            lines.append(f"{seed:>6}  {'-':>12}  {'-':>12}  FAILED: {reason}")
            continue
        cells = []
        for bar in BARS:
            figure = f"{draw[bar]['caught']}/{draw[bar]['drawn']}"
            if draw[bar]["equivalent"]:
                figure += f" +{draw[bar]['equivalent']}e"
            cells.append(figure)
        passed = all(draw[bar]["passed"] for bar in BARS)
        if not passed:
            failed += 1
        missed = [bar for bar in BARS if not draw[bar]["passed"]]
        result = "pass" if passed else "MISSED: " + ", ".join(missed)
        lines.append(f"{seed:>6}  {cells[0]:>12}  {cells[1]:>12}  {result}")
        for bar in BARS:
            for survivor in draw[bar]["survivors"]:
                details.append(f"seed {seed} {bar} {survivor}")

    lines.append("")
    lines.append(f"{len(seeds) - failed} of {len(seeds)} draws pass both bars")
    print("\n".join(lines))
    if args.survivors and details:
        print("\nSurvivors")
        print("\n".join(details))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
