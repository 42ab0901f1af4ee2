#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_map.py  Placed registers coloured by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

# ---------------------------------------------------------------- units
# Registers keep their unit's name in the flat netlist, so they show where
# each unit was placed.  The first pattern that matches names the unit.
UNITS = [
    ("input", r"u_input\.", "tab:blue"),
    ("line buffer", r"u_linebuf\.", "tab:cyan"),
    ("window former", r"u_window\.", "tab:green"),
    ("engine 0", r"gen_engine\\?\[0\\?\]\.", "tab:red"),
    ("engine 1", r"gen_engine\\?\[1\\?\]\.", "tab:orange"),
    ("engine 2", r"gen_engine\\?\[2\\?\]\.", "gold"),
    ("solver", r"u_solver\.", "tab:purple"),
    ("output", r"u_output\.", "tab:brown"),
    ("registers and test", r"u_(regs|regport|bist|test)\.", "tab:pink"),
    ("spare cells", r"spare_", "black"),
]

parser = argparse.ArgumentParser(description="Placed registers coloured by unit")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sram", default="RM_IHPSG13_1P_512x16_c2_bm_bist")
parser.add_argument("--sram-size", default="236.8,191.34", help="width,height in um")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
start = text.find("\nCOMPONENTS")
end = text.find("END COMPONENTS")
if start < 0 or end < 0:
    sys.exit("unit_map: %s has no COMPONENTS section" % args.def_file)
components = text[start:end]
sram_width, sram_height = (float(v) for v in args.sram_size.split(","))

# ---------------------------------------------------------------- cells
points = {name: ([], []) for name, pattern, colour in UNITS}
srams = []
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for match in placed.finditer(components):
    name, master = match.group(1), match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if master == args.sram:
        srams.append((x, y))
        continue
    if not (re.search(r"df", master) or name.startswith("spare_")):
        continue
    for unit, pattern, colour in UNITS:
        if re.match(pattern, name):
            points[unit][0].append(x)
            points[unit][1].append(y)
            break

# ---------------------------------------------------------------- picture
figure, axes = plt.subplots(figsize=(12, 6.6))
axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
for x, y in srams:
    axes.add_patch(Rectangle((x, y), sram_width, sram_height, color="lightgrey"))
for unit, pattern, colour in UNITS:
    xs, ys = points[unit]
    if xs:
        axes.scatter(xs, ys, s=0.4, color=colour, label="%s (%d)" % (unit, len(xs)), rasterized=True)
axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_xlabel("x (um)")
axes.set_ylabel("y (um)")
axes.set_title(args.title)
axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=5, markerscale=12, fontsize=8)
figure.tight_layout()
figure.savefig(args.out, dpi=110)
print("unit_map: %s, %d SRAMs, %s" % (args.out, len(srams),
                                     ", ".join("%s %d" % (unit, len(points[unit][0])) for unit, p, c in UNITS)))
