#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_chains.py  Scan chains against the scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16

# Access path and synchronizers stay out of the chains
UNCHAINED = [r"^u_regport\.", r"^u_test\.", r"^u_reset_sync", r"_sync\.", r"stage1_q",
             r"^u_regs\.(core_ready_q|req_seen_q|write_strobe_q|rdata_hold_q)"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Scan chains against the scan targets")
parser.add_argument("chains", help="chain file written by the stitch stage")
parser.add_argument("--netlist", help="netlist whose scan flip-flops must all be chained")
args = parser.parse_args()

try:
    lines = open(args.chains).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.chains}: {error}")
if not lines or lines[0].split() != ["chain", "index", "instance"]:
    fail(f"{args.chains} does not start with the header 'chain index instance'")

chains = {}
seen = set()
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"line {number} cannot be read: {line!r}")
    chain, index, instance = int(fields[0]), int(fields[1]), fields[2]
    if instance in seen:
        fail(f"{instance} stands in two places")
    seen.add(instance)
    for pattern in UNCHAINED:
        if re.search(pattern, instance):
            fail(f"{instance} is on the access path or a synchronizer and must not be chained")
    chains.setdefault(chain, []).append(index)

if sorted(chains) != list(range(CHAINS)):
    fail(f"chains {sorted(chains)} found, {CHAINS} expected")
for chain, indices in chains.items():
    if sorted(indices) != list(range(len(indices))):
        fail(f"chain {chain} has missing or repeated indices")
lengths = [len(chains[chain]) for chain in range(CHAINS)]
if max(lengths) - min(lengths) > 1:
    fail(f"chains not balanced within one flip-flop: {min(lengths)} to {max(lengths)}")

if args.netlist:
    scan_cells = set()
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\(")
    for line in open(args.netlist):
        match = pattern.match(line)
        if match:
            scan_cells.add(match.group(1).lstrip("\\"))
    if not scan_cells:
        fail(f"no scan flip-flop found in {args.netlist}")
    missing = scan_cells - seen
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, e.g. {sorted(missing)[0]}")

print(f"chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops, {len(seen)} in all")
print("check_chains: all targets met")
