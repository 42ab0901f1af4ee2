#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Chain order file to scan testbench memories
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16

# Chained register file bits that the register port can read back, by
# register name: address and the position of bit 0 in the read word.
READABLE = {
    "line_width_q":    (0x01, 0),
    "thr_scale_q":     (0x02, 0),
    "amp_min_q":       (0x03, 0),
    "weight_lo_q":     (0x04, 0),
    "weight_hi_q":     (0x05, 0),
    "min_support_q":   (0x06, 0),
    "det_floor_q":     (0x07, 0),
    "decision_q":      (0x08, 0),
    "overrun_count_q": (0x0A, 0),
    "marker_errors_q": (0x0B, 0),
    "frame_count_q":   (0x0C, 0),
    "replaced_count_q": (0x0D, 0),
    "outlier_count_q": (0x0E, 0),
    "no_fit_count_q":  (0x0F, 0),
    "bist_mask_q":     (0x10, 4),
}

REGISTER_BIT = re.compile(r"^u_regs\.(\w+)\[(\d+)\]\$")

# The kit has no scan flip-flop with a set input, so a flop that resets to 1
# is a reset flop that holds the complement of its register bit.
RESETS_TO_ONE = re.compile(r"\$_DFFE?_[PN][PN]1")


def read_chains(path):
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected chain, index and instance")
            chain, index = int(fields[0]), int(fields[1])
            chains.setdefault(chain, {})
            if index in chains[chain]:
                raise ValueError(f"{path}:{number}: chain {chain} index {index} given twice")
            chains[chain][index] = fields[2]
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            raise ValueError(f"{path}: chain {chain} indices are not 0 to {len(flops) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--registers", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    # one length a line, chain 0 first
    with open(args.lengths, "w") as out:
        for chain in range(CHAINS):
            out.write(f"{len(chains[chain]):04x}\n")

    # valid, inverted, chain, index, address, bit
    entries = []
    for chain in range(CHAINS):
        for index, instance in sorted(chains[chain].items()):
            match = REGISTER_BIT.match(instance)
            if match and match.group(1) in READABLE:
                address, offset = READABLE[match.group(1)]
                bit = int(match.group(2)) + offset
                inverted = 1 if RESETS_TO_ONE.search(instance) else 0
                entries.append((1 << 31) | (inverted << 30) | (chain << 24) | (index << 12) | (address << 4) | bit)
    with open(args.registers, "w") as out:
        for entry in entries:
            out.write(f"{entry:08x}\n")

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print(f"scan_chains: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(entries)} readable through the register port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
