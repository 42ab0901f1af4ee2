#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py  Design file of the patched copy
# ----------------------------------------------------------------------------

import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
