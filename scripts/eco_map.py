#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_map.py  Picture of the cells that a change added
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

parser = argparse.ArgumentParser(description="Picture of the cells that a change added")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
parser.add_argument("--added", required=True, help="cells that the change's stages added")
parser.add_argument("--box", required=True, help="window x0,y0,x1,y1 in um")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

added = {line.split()[0] for line in open(args.added) if line.strip()}
box = [float(value) for value in args.box.split(",")]
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# ---------------------------------------------------------------- cells
figure, axes = plt.subplots(figsize=(9, 7))
counts = {"released": 0, "new": 0}
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
for match in placed.finditer(components):
    name, master = match.group(1), match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if master.startswith("sg13g2_fill") or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
        continue
    new = name in added or name.startswith("eco_")
    counts["new" if new else "released"] += 1
    axes.add_patch(Rectangle((x, y), 2.4, 3.78, color="#c0392b" if new else "#c8c8c8", lw=0))
if counts["new"] == 0:
    print(f"FAIL: no added cell lies in the window {args.box}")
    sys.exit(1)

axes.set_xlim(box[0], box[2])
axes.set_ylim(box[1], box[3])
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(f"{args.title}: {counts['new']} new cells (red) among {counts['released']} released")
figure.tight_layout()
figure.savefig(args.out, dpi=80)
print(f"{args.out}: {counts['new']} new and {counts['released']} released cells in the window")
