#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top_names.py  Top names of a level's layout files
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import sys

# GDSII record types
STRNAME = 0x06
SNAME = 0x12


def def_top(path):
    match = re.search(r"^DESIGN (\S+) ;", open(path).read(), re.M)
    if not match:
        raise ValueError("no DESIGN line")
    return [match.group(1)]


def netlist_tops(path):
    text = open(path).read()
    modules = re.findall(r"^module (\S+?)\s*\(", text, re.M)
    if not modules:
        raise ValueError("no module")
    instantiated = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M))
    return [name for name in modules if name not in instantiated]


def spef_top(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                return [line.split(None, 1)[1].strip().strip('"')]
            if line.startswith("*NAME_MAP"):
                break
    raise ValueError("no *DESIGN line in the header")


def gds_tops(path):
    data = open(path, "rb").read()
    structures = []
    referenced = set()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise ValueError("record of length %d at byte %d" % (length, offset))
        body = data[offset + 4:offset + length]
        if record == STRNAME:
            structures.append(body.rstrip(b"\0").decode())
        elif record == SNAME:
            referenced.add(body.rstrip(b"\0").decode())
        offset += length
    if not structures:
        raise ValueError("no structure")
    return [name for name in structures if name not in referenced]


READERS = {"def": def_top, "netlist": netlist_tops, "spef": spef_top, "gds": gds_tops}

parser = argparse.ArgumentParser(description="Top names of a level's layout files")
parser.add_argument("--top", required=True, help="the level's top name")
for kind in READERS:
    parser.add_argument("--" + kind, action="append", default=[], metavar="FILE")
args = parser.parse_args()

failures = []
checked = 0
for kind, reader in READERS.items():
    for path in getattr(args, kind):
        try:
            tops = reader(path)
        except (OSError, ValueError, UnicodeDecodeError, struct.error) as error:
            failures.append("%s %s cannot be read: %s" % (kind, path, error))
            continue
        checked += 1
        if tops != [args.top]:
            failures.append("%s %s has the top %s, not %s" % (kind, path, " ".join(tops) or "(none)", args.top))
        else:
            print("%-8s %-40s top %s" % (kind, path, tops[0]))
if checked == 0 and not failures:
    failures.append("no file given")
for failure in failures:
    print("FAIL " + failure)
if failures:
    print("check_top_names: %d failures" % len(failures))
    sys.exit(1)
print("check_top_names: every file has the top %s" % args.top)
