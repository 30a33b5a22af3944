#!/usr/bin/env python3
"""The top's power by cause, from sign-off's table of each instance's power and its report."""

import argparse
import collections
import json
import math
import os
import sys

from causes import GROUPS, group

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w", "total_w")


class TableError(Exception):
    pass


def read_power(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = tuple(handle.readline().rstrip("\n").split("\t"))
        if header != COLUMNS:
            raise TableError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise TableError(f"{path}:{number}: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: {line.rstrip()!r}") from None
            # Internal power may be negative, where a cell's tables give back charge.
            if not all(math.isfinite(value) for value in values) or min(values[1], values[2]) < 0.0:
                raise TableError(f"{path}:{number}: {line.rstrip()!r}")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-12):
                raise TableError(f"{path}:{number}: the parts add up to {sum(values[:3])}, not {values[3]}")
            rows.append((fields[0], fields[1], dict(zip(PARTS, values))))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def read_total(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise TableError(f"{path}: no power_mw figure")
    return figures["power_mw"], figures.get("macro_power_mw")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's folder of the level (build/signoff/engine)")
    parser.add_argument("--out", required=True, help="the TSV of the groups")
    parser.add_argument("--tiles", type=int, default=12, help="tiles that the level places (0 for the tile itself)")
    parser.add_argument("--tile-report", help="the tile's own sign-off report.json: each tile then counts with "
                        "its power, and what the report holds beyond the table and the tiles goes to the SRAMs "
                        "(the locked limits' power.macro_mw)")
    args = parser.parse_args()

    try:
        rows = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
        total_mw, macro_mw = read_total(os.path.join(args.signoff, "report.json"))
        tile_mw = read_total(args.tile_report)[0] if args.tile_report else None
    except (TableError, OSError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2

    sums = {name: collections.Counter() for name in GROUPS}
    cells = collections.Counter()
    for instance, cell, values in rows:
        name = group(instance, cell)
        cells[name] += 1
        sums[name].update({part: value * 1e3 for part, value in values.items()})
    if cells["tiles"] != args.tiles:
        print(f"power_groups: {cells['tiles']} tiles in the table, expected {args.tiles}", file=sys.stderr)
        return 2

    # The tiles' view carries no power, so their rows read zero, and the report's total holds them. With the
    # tile's own report, the tiles are its power each, and the rest of the report's total beyond the table
    # is the power that sign-off adds for the SRAMs.
    table_mw = sum(entry["total_w"] for entry in sums.values())
    beyond_mw = total_mw - table_mw + sums["tiles"]["total_w"]
    added_mw = None
    if tile_mw is not None:
        tiles_mw = args.tiles * tile_mw
        added_mw = beyond_mw - tiles_mw
        if added_mw < -1e-6:
            print(f"power_groups: the report's {total_mw:.3f} mW hold less than the table and {args.tiles} tiles "
                  f"of {tile_mw:.3f} mW", file=sys.stderr)
            return 2
        sums["SRAMs"]["total_w"] += added_mw
    else:
        tiles_mw = beyond_mw
    if tiles_mw < 0.0 or (args.tiles == 0 and abs(tiles_mw) > 1e-6):
        print(f"power_groups: the table's {table_mw:.3f} mW and the report's {total_mw:.3f} mW disagree", file=sys.stderr)
        return 2
    sums["tiles"] = collections.Counter({"total_w": tiles_mw})
    top_mw = total_mw - tiles_mw

    with open(args.out, "w") as out:
        out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_of_top_pct\tshare_pct\n")
        for name in GROUPS:
            entry = sums[name]
            top_share = "NA" if name == "tiles" else f"{100.0 * entry['total_w'] / top_mw:.2f}"
            parts = "\t".join("NA" if name == "tiles" else f"{entry[part]:.3f}" for part in PARTS[:3])
            out.write(f"{name}\t{cells[name]}\t{parts}\t{entry['total_w']:.3f}\t{top_share}\t"
                      f"{100.0 * entry['total_w'] / total_mw:.2f}\n")

    print(f"{'group':<16} {'cells':>7} {'mW':>8} {'of top':>7} {'of all':>7}")
    for name in GROUPS:
        if name == "physical" and sums[name]["total_w"] == 0.0:
            continue
        entry = sums[name]
        top_share = "" if name == "tiles" else f"{100.0 * entry['total_w'] / top_mw:6.1f}%"
        print(f"{name:<16} {cells[name]:>7} {entry['total_w']:>8.2f} {top_share:>7} "
              f"{100.0 * entry['total_w'] / total_mw:6.1f}%")
    print(f"top without the tiles {top_mw:.1f} mW, tiles {tiles_mw:.1f} mW, total {total_mw:.1f} mW")
    if added_mw is not None:
        print(f"tiles at {tile_mw:.3f} mW each from their own run; SRAMs hold {added_mw:.1f} mW that sign-off adds "
              f"beyond their Liberty")
    if macro_mw is not None:
        print(f"SRAMs and tiles {sums['SRAMs']['total_w'] + tiles_mw:.1f} mW, macro power in the report "
              f"{macro_mw:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
