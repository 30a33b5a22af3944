#!/usr/bin/env python3
"""The spare flops' clock arrivals against the span of their branch's registers (a report, not a check).

The spare flops hang on the top's ungated register branch (clk_ungated and the tree below it). For each
corner's clock arrivals of the flat clock check, the report gives the early and late span of that branch's
other registers, the spare flops' span, and how many spare flops stand outside the registers' span and by
how much. A missing or unreadable input stops it with an error.
"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def branch_registers(path, marker):
    """Instances whose CLK pin is on a net whose name holds marker, from the DEF's NETS section."""
    found = {}
    inside = False
    net = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if inside and line.startswith("END NETS"):
                    return found
                if not inside:
                    continue
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net and marker in net:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if pin == "CLK":
                            found[instance.replace("\\", "")] = net
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    raise InputError(f"{path} has no complete NETS section")


def arrivals(path):
    times = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: {line.rstrip()!r}")
                if fields[0] != "top":
                    continue
                try:
                    times[fields[1].rsplit("/", 1)[0]] = (float(fields[2]), float(fields[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: {line.rstrip()!r}") from None
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not times:
        raise InputError(f"{path} holds no register of the top")
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=TSV",
                        help="clock_arrivals.tsv of the flat clock check at a corner")
    parser.add_argument("--branch", default="clk_ungated", help="text in the names of the branch's clock nets")
    args = parser.parse_args()
    try:
        branch = branch_registers(args.def_file, args.branch)
        spares = sorted(name for name in branch if name.startswith("spare_"))
        others = sorted(name for name in branch if not name.startswith("spare_"))
        if not spares or not others:
            raise InputError(f"{args.def_file}: {len(spares)} spare flops and {len(others)} other registers on {args.branch}")
        for item in args.arrivals:
            corner, _, path = item.partition("=")
            times = arrivals(path)
            missing = [name for name in spares + others if name not in times]
            if missing:
                raise InputError(f"{path} has no arrival for {len(missing)} registers of the branch, such as {missing[0]}")
            spans = {}
            for label, names in (("registers", others), ("spare flops", spares)):
                early = [times[name][0] for name in names]
                late = [times[name][1] for name in names]
                spans[label] = (min(early), max(early), min(late), max(late))
                print(f"{corner}: {label} on {args.branch}: {len(names)}, early {min(early):.1f} to {max(early):.1f} ps, "
                      f"late {min(late):.1f} to {max(late):.1f} ps")
            low_early, high_early, low_late, high_late = spans["registers"]
            outside = {}
            for name in spares:
                early, late = times[name]
                distance = max(low_early - early, early - high_early, low_late - late, late - high_late)
                if distance > 0:
                    outside[name] = distance
            text = f", by up to {max(outside.values()):.1f} ps" if outside else ""
            print(f"{corner}: spare flops outside the registers' span: {len(outside)} of {len(spares)}{text}")
    except InputError as error:
        print(f"spare_skew: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
