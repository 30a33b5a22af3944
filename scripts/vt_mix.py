#!/usr/bin/env python3
"""Threshold-voltage mix of an ASAP7 layout or netlist against the tile's limits."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for line in text[start:end].split(";"):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            yield fields[2]


def netlist_masters(text):
    for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(", text, re.MULTILINE):
        yield match.group(1)


def count(path):
    with open(path) as handle:
        text = handle.read()
    masters = def_masters(text) if "\nCOMPONENTS " in text else netlist_masters(text)
    counts = collections.Counter()
    for master in masters:
        match = CELL.fullmatch(master)
        if match and not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share, percent")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="smallest RVT share, percent")
    args = parser.parse_args()

    try:
        counts = count(args.layout)
    except (OSError, ValueError) as error:
        print(f"vt_mix: {args.layout}: {error}", file=sys.stderr)
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: {args.layout}: no ASAP7 cells found", file=sys.stderr)
        return 2

    # Fill, tap and decap cells have no threshold of their own here and are left out.
    print(f"cells {total}")
    for vt in ("R", "L", "SL"):
        print(f"{NAMES[vt]:5s} {counts[vt]:7d} {100.0 * counts[vt] / total:5.1f}%")
    slvt = 100.0 * counts["SL"] / total
    rvt = 100.0 * counts["R"] / total
    failed = False
    if slvt > args.max_slvt:
        print(f"FAIL SLVT share {slvt:.1f}% is over {args.max_slvt:g}%")
        failed = True
    if rvt < args.min_rvt:
        print(f"FAIL RVT share {rvt:.1f}% is under {args.min_rvt:g}%")
        failed = True
    if not failed:
        print("vt mix within limits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
