#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# LIMITS
SLACK_PS = 0.0  # setup and hold, every mode and corner
INSERTION_PS = 640.0  # integration notes, Clock: pin to registers (insertion)
BLOCK_SKEW_PS = 120.0  # integration notes, Clock: skew across the block
TILE_SKEW_PS = 60.0  # integration notes, Clock: skew inside a tile
IR_TILE_PCT = 0.5  # implementation plan, IR drop: tile share
IR_TOP_PCT = 2.0  # implementation plan, IR drop: top share
IR_BLOCK_PCT = 2.5  # integration notes, Supplies: whole block


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def figure(self, name, value, limit=None, most=True, unit=""):
        print(f"figure {name} {value:.1f}" if isinstance(value, float) else f"figure {name} {value}")
        if limit is None:
            return
        if most and value > limit:
            self.fail(f"{name} {value:.1f}{unit} is over the limit of {limit:g}{unit}")
        elif not most and value < limit:
            self.fail(f"{name} {value:.1f}{unit} is under the limit of {limit:g}{unit}")

    def close(self):
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failed)")
            return 1
        print(f"{self.name}: PASS")
        return 0


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    # The timer gives a huge slack where nothing is constrained.
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_summary(path, verdict):
    if not path.is_file():
        verdict.fail(f"{path} is missing")
        return None
    fields = {}
    paths = []
    drivers = []
    ended = False
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "end":
            ended = True
        elif words[0] == "input":
            source = Path(words[1])
            if not source.is_file():
                verdict.fail(f"{path}: its input {source} is missing")
            elif source.stat().st_mtime > path.stat().st_mtime:
                verdict.fail(f"{path}: its input {source} is newer, so the session is out of date")
        elif words[0].startswith(("edge_", "inside_")) and len(words) == 4:
            paths.append(words)
        elif words[0] in ("unannotated", "partial"):
            drivers.append(words)
        elif len(words) >= 2:
            fields[words[0]] = words[1]
    if not ended:
        verdict.fail(f"{path} stops before its end line: the session failed")
        return None
    return fields, paths, drivers


# PARASITIC ANNOTATION
# A driver may go without parasitics only where it reaches no load and has no wire, as an unused output
# or a tie cell left without a load does. Any other driver without them, and any driver that has them for
# part of its net, fails by name.
def annotation(tag, fields, drivers, verdict):
    unloaded = []
    for kind in ("unannotated", "partial"):
        count = number(fields.get(f"annotation_{kind}", ""))
        if count is None or count < 0:
            verdict.fail(f"{tag}: no annotation count ({kind})")
            continue
        verdict.figure(f"{kind}_drivers_{tag}", int(count))
        listed = [words for words in drivers if words[0] == kind]
        if len(listed) != count:
            verdict.fail(f"{tag}: {len(listed)} {kind} drivers listed where {int(count)} are counted")
        for words in listed:
            if len(words) != 8:
                verdict.fail(f"{tag}: {kind} driver {words[1]} is not found in the netlist")
                continue
            _, driver, net, cell, role, wire, reached, loads = words
            wire, reached = number(wire), number(reached)
            if wire is None or reached is None:
                verdict.fail(f"{tag}: {kind} driver {driver} has no wire or load figure")
                continue
            shown = f"{int(reached)} load{'' if reached == 1 else 's'}: " + ", ".join(loads.split())
            if reached > len(loads.split()):
                shown += ", ..."
            elif not reached:
                shown = "nothing"
            if kind == "partial":
                verdict.fail(f"{tag}: {driver} ({cell}) has parasitics for only part of net {net}, which drives {shown}")
            elif reached > 0:
                verdict.fail(f"{tag}: {driver} ({cell}) has no parasitics on net {net}, which drives {shown}")
            elif wire > 0:
                verdict.fail(f"{tag}: {driver} ({cell}) has no parasitics on net {net}, "
                             f"which has {wire:g} fF of wire and no load")
            else:
                unloaded.append((driver, net, cell, role))
    verdict.figure(f"unloaded_drivers_{tag}", len(unloaded))
    return unloaded


# FLAT TIMING
def timing(args):
    verdict = Verdict("flat-timing")
    unloaded = {}
    for mode in args.modes:
        for corner in args.corners:
            found = read_summary(Path(args.results, mode, corner, "summary.tsv"), verdict)
            if found is None:
                continue
            fields, paths, drivers = found
            tag = f"{mode}_{corner}"
            if fields.get("top_spef", "none") == "none":
                verdict.fail(f"{tag}: the top was timed without its parasitics")
            for driver in annotation(tag, fields, drivers, verdict):
                unloaded.setdefault(driver, []).append(tag)
            for check in ("setup", "hold"):
                worst = number(fields.get(f"wns_{check}", ""))
                total = number(fields.get(f"tns_{check}", ""))
                failing = number(fields.get(f"failing_{check}", ""))
                if None in (worst, total, failing):
                    verdict.fail(f"{tag}: no {check} slack")
                    continue
                verdict.figure(f"{check}_wns_{tag}_ps", worst, SLACK_PS, most=False, unit=" ps")
                verdict.figure(f"{check}_tns_{tag}_ps", total)
                verdict.figure(f"{check}_failing_endpoints_{tag}", int(failing))
                crossing = [words for words in paths if words[0] == f"edge_{check}"]
                if not crossing:
                    verdict.fail(f"{tag}: no {check} path crosses a tile edge")
                    continue
                verdict.figure(f"{check}_wns_tile_edge_{tag}_ps", float(crossing[0][1]))
                inside = [words for words in paths if words[0] == f"inside_{check}"]
                if inside:
                    verdict.figure(f"{check}_wns_inside_tiles_{tag}_ps", float(inside[0][1]))
                for words in crossing[: args.paths]:
                    print(f"path {check} {tag} {float(words[1]):.1f} {words[2]} -> {words[3]}")
    for (driver, net, cell, role), tags in unloaded.items():
        print(f"unloaded {driver} on net {net} ({cell} {role}) drives nothing in {' '.join(tags)}")
    return verdict.close()


# CLOCK INSERTION AND SKEW
def tile_number(name):
    found = re.search(r"\[(\d+)\]", name)
    return int(found.group(1)) if found else -1


def tile_label(name):
    number = tile_number(name)
    return f"tile{number}" if number >= 0 else name


def clock(args):
    verdict = Verdict("flat-clock")
    for corner in args.corners:
        if read_summary(Path(args.results, args.mode, corner, "summary.tsv"), verdict) is None:
            continue
        path = Path(args.results, args.mode, corner, "clock_arrivals.tsv")
        if not path.is_file():
            verdict.fail(f"{path} is missing")
            continue
        groups = {}
        unclocked = 0
        # Insertion is taken midway between the early and late arrival, so the derates widen neither.
        for line in path.read_text().splitlines():
            group, pin, early, late = line.split("\t")
            early, late = number(early), number(late)
            if early is None or late is None:
                unclocked += 1
                continue
            groups.setdefault(group, []).append((early + late) / 2)
        if unclocked:
            verdict.fail(f"{corner}: {unclocked} clock pins have no arrival")
        tiles = sorted((group for group in groups if group not in ("top", "sram")), key=lambda group: (tile_number(group), group))
        if len(tiles) != args.tiles:
            verdict.fail(f"{corner}: registers of {len(tiles)} tiles found, {args.tiles} expected")
        if len(groups.get("sram", [])) != args.srams:
            verdict.fail(f"{corner}: {len(groups.get('sram', []))} SRAM clock pins found, {args.srams} expected")
        if not groups.get("top"):
            verdict.fail(f"{corner}: no register of the top found")
        every = [value for values in groups.values() for value in values]
        if not every:
            continue
        verdict.figure(f"clock_sinks_{corner}", len(every))
        verdict.figure(f"clock_insertion_max_{corner}_ps", max(every), INSERTION_PS, unit=" ps")
        verdict.figure(f"clock_insertion_min_{corner}_ps", min(every))
        verdict.figure(f"clock_skew_block_{corner}_ps", max(every) - min(every), BLOCK_SKEW_PS, unit=" ps")
        registers = [value for group, values in groups.items() if group != "sram" for value in values]
        if registers:
            verdict.figure(f"clock_skew_registers_{corner}_ps", max(registers) - min(registers))
        for group in ("top", "sram"):
            if groups.get(group):
                verdict.figure(f"clock_insertion_{group}_{corner}_ps", max(groups[group]))
        in_tiles = [value for tile in tiles for value in groups[tile]]
        if in_tiles:
            verdict.figure(f"clock_insertion_tiles_{corner}_ps", max(in_tiles))
        for tile in tiles:
            values = groups[tile]
            verdict.figure(f"clock_skew_{tile_label(tile)}_{corner}_ps", max(values) - min(values), TILE_SKEW_PS, unit=" ps")
    return verdict.close()


# IR DROP SUM
def ir_drop(args):
    verdict = Verdict("ir-sum")
    drops = {}
    for level, name, limit in (("tile", args.tile, IR_TILE_PCT), ("top", args.top, IR_TOP_PCT)):
        path = Path(name)
        if not path.is_file():
            verdict.fail(f"{path} is missing")
            continue
        try:
            figures = json.loads(path.read_text())["figures"]
            value = float(figures["ir_drop_pct"])
        except (ValueError, KeyError, TypeError) as error:
            verdict.fail(f"{path} has no figures.ir_drop_pct ({error.__class__.__name__}: {error})")
            continue
        if not math.isfinite(value) or value < 0:
            verdict.fail(f"{path} gives ir_drop_pct {value}")
            continue
        drops[level] = value
        print(f"figure ir_drop_{level}_pct {value:.3f}")
        if value > limit:
            verdict.fail(f"ir_drop_{level}_pct {value:.3f}% is over its share of {limit:g}%")
    if len(drops) == 2:
        total = drops["tile"] + drops["top"]
        print(f"figure ir_drop_sum_pct {total:.3f}")
        if total > IR_BLOCK_PCT:
            verdict.fail(f"ir_drop_sum_pct {total:.3f}% is over the block's {IR_BLOCK_PCT:g}%")
    return verdict.close()


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)
    one = checks.add_parser("timing")
    one.add_argument("--results", required=True)
    one.add_argument("--modes", nargs="+", default=["func", "shift"])
    one.add_argument("--corners", nargs="+", default=["SS", "FF"])
    one.add_argument("--paths", type=int, default=5)
    one = checks.add_parser("clock")
    one.add_argument("--results", required=True)
    one.add_argument("--mode", default="func")
    one.add_argument("--corners", nargs="+", default=["SS", "FF"])
    one.add_argument("--tiles", type=int, default=12)
    one.add_argument("--srams", type=int, default=3)
    one = checks.add_parser("ir")
    one.add_argument("--tile", required=True)
    one.add_argument("--top", required=True)
    args = parser.parse_args()
    return {"timing": timing, "clock": clock, "ir": ir_drop}[args.check](args)


if __name__ == "__main__":
    sys.exit(main())
