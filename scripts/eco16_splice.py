#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco16_splice.py  Changed nets' wiring into the patched DEF
# ----------------------------------------------------------------------------
"""Copy the wiring of the changed nets from the scratch route into the
patched DEF, leaving every other line as it was."""

import argparse
import sys


def section(lines, name):
    start = next(number for number, line in enumerate(lines) if line.startswith(name + " "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


def statements(lines, start, end):
    """Net name to its lines, in the order of the file."""
    nets = {}
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- ") and current is None:
            current = stripped.split()[1]
            nets[current] = []
        nets[current].append(line)
        if stripped.endswith(";"):
            current = None
    return nets


def head(statement):
    return " ".join(statement).split(" + ")[0].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the edits and the changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    patched = open(args.patched).readlines()
    scratch = open(args.scratch).readlines()

    # ---------------------------------------------------------------- vias
    # The router uses the library's vias only, so a new via means that the
    # scratch route ran with other settings.
    if patched[slice(*section(patched, "VIAS"))] != scratch[slice(*section(scratch, "VIAS"))]:
        sys.exit("splice: the scratch route has vias of its own")

    # ---------------------------------------------------------------- nets
    start, end = section(patched, "NETS")
    before = statements(patched, start, end)
    after = statements(scratch, *section(scratch, "NETS"))
    escaped = {name.replace("\\", ""): name for name in before}
    for name in changed:
        key = escaped.get(name.replace("\\", ""))
        if key is None or key not in after:
            sys.exit(f"splice: changed net {name} is missing from a DEF")
        if head(before[key]) != head(after[key]):
            sys.exit(f"splice: changed net {name} has other pins in the scratch route")
        if " + ROUTED " not in " ".join(after[key]).replace("\n", " "):
            sys.exit(f"splice: changed net {name} is not routed in the scratch route")
        before[key] = after[key]

    with open(args.out, "w") as out:
        out.writelines(patched[:start + 1])
        for lines in before.values():
            out.writelines(lines)
        out.writelines(patched[end:])
    print(f"splice: {len(changed)} changed nets copied into {args.out}")


if __name__ == "__main__":
    main()
