#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# copy_design.py  Design file of a patched copy
# ----------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy_dir")
parser.add_argument("--top")
parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW")
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--claimed", type=float)
arguments = parser.parse_args()

copy_dir = arguments.copy_dir.rstrip("/")
renamed = dict(pair.split("=", 1) for pair in arguments.rename)
design = json.load(open(arguments.design))


def moved(path):
    return f"{copy_dir}/{renamed.get(path, path)}"


# ---------------------------------------------------------------- sources
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
if arguments.top:
    design["top"] = arguments.top

# ---------------------------------------------------------------- bench
# The bench reads the copy's cases, and takes the configuration from defines.
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(arguments.cases)]
defines = dict(pair.split("=", 1) for pair in arguments.define)
defines["FPF_CASES"] = f'"{moved(arguments.cases)}"'
bench["defines"] = defines
if arguments.claimed is not None:
    design["goal"]["claimed"] = arguments.claimed

json.dump(design, sys.stdout, indent=2)
print()
