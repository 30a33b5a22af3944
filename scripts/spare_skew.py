#!/usr/bin/env python3
"""The spare flops' clock arrivals against the span of their branch's registers (a report, not a check).

The spare flops hang on the top's ungated register branch (clk_ungated and the tree below it). For each
corner's clock arrivals of the flat clock check, the report gives the early and late span of that branch's
other registers, the spare flops' span, and how many spare flops stand outside the registers' span and by
how much. With --tile-def it does the same for each tile instance, whose spare flops hang on the tile's
ungated branch (the tree of clk, whose nets end in _clk), against that tile's other registers on the same
branch; clock gates on that branch have no arrival and are left out by their cell. A missing or unreadable
input stops it with an error.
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


def masters(path):
    """Instance to cell, from the DEF's COMPONENTS section."""
    found = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                    continue
                if inside and line.startswith("END COMPONENTS"):
                    return found
                if inside:
                    start = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if start:
                        found[start.group(1).replace("\\", "")] = start.group(2)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    raise InputError(f"{path} has no complete COMPONENTS section")


def tile_arrivals(path):
    """Arrivals of the tiles' registers: tile instance to register to (early, late)."""
    tiles = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: {line.rstrip()!r}")
                if not fields[0].startswith("g_tile["):
                    continue
                prefix = fields[0] + "/"
                if not fields[1].startswith(prefix):
                    raise InputError(f"{path}:{number}: {fields[1]} is not inside {fields[0]}")
                try:
                    tiles.setdefault(fields[0], {})[fields[1][len(prefix):].rsplit("/", 1)[0]] = \
                        (float(fields[2]), float(fields[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: {line.rstrip()!r}") from None
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not tiles:
        raise InputError(f"{path} holds no register of a tile")
    return tiles


def outside_span(times, others, spares):
    """Spare flops outside the early and late span of the other registers, with the distance."""
    early = [times[name][0] for name in others]
    late = [times[name][1] for name in others]
    outside = {}
    for name in spares:
        distance = max(min(early) - times[name][0], times[name][0] - max(early),
                       min(late) - times[name][1], times[name][1] - max(late))
        if distance > 0:
            outside[name] = distance
    return outside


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
    parser.add_argument("--tile-def", help="the tile's final DEF, for the tiles' spare flops")
    parser.add_argument("--tile-branch", default="_clk", help="text in the names of the tile's branch's clock nets")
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
        if args.tile_def:
            cells = masters(args.tile_def)
            tile_branch = {name for name in branch_registers(args.tile_def, args.tile_branch)
                           if not cells.get(name, "").startswith("ICG")}
            tile_spares = sorted(name for name in tile_branch if name.startswith("spare_"))
            tile_others = sorted(name for name in tile_branch if not name.startswith("spare_"))
            if not tile_spares or not tile_others:
                raise InputError(f"{args.tile_def}: {len(tile_spares)} spare flops and {len(tile_others)} other "
                                 f"registers on {args.tile_branch}")
            for item in args.arrivals:
                corner, _, path = item.partition("=")
                tiles = tile_arrivals(path)
                count = 0
                worst = {}
                for tile, times in sorted(tiles.items()):
                    missing = [name for name in tile_spares + tile_others if name not in times]
                    if missing:
                        raise InputError(f"{path} has no arrival for {len(missing)} registers of {tile}'s branch, "
                                         f"such as {missing[0]}")
                    outside = outside_span(times, tile_others, tile_spares)
                    count += len(outside)
                    worst.update({f"{tile}/{name}": distance for name, distance in outside.items()})
                text = f", by up to {max(worst.values()):.1f} ps ({max(worst, key=worst.get)})" if worst else ""
                print(f"{corner}: tiles: {len(tiles)}, each with {len(tile_others)} registers and {len(tile_spares)} "
                      f"spare flops on {args.tile_branch}; spare flops outside their tile's span: "
                      f"{count} of {len(tile_spares) * len(tiles)}{text}")
    except InputError as error:
        print(f"spare_skew: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
