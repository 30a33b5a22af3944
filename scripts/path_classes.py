#!/usr/bin/env python3
"""Count a stage's setup ends by the path classes of the 1.45 GHz plan."""
import argparse
import re
import sys

STROBES = r"(reduce_fire|pass_fire\S*|rx_push\S*|rx_pop\S*|local_push|local_pop|lout_pop|local_clear)"
INPUTS = re.compile(r"^(north|east|south|west|local)_(rx|tx)_\S+$|^(rst_n|block_id\S*|scan_\S+)$")
OUTPUTS = re.compile(r"^(north|east|south|west|local)_(rx|tx)_\S+$|^scan_out\S*$")
TILE_PIN = re.compile(r"^g_tile\[\d+\]\.u_tile/")
SRAM_PIN = re.compile(r"^g_ram\[\d+\]\.u_ram\.u_macro/")

# The classes in the order of the plan, each with its test on (startpoint, endpoint).
ENGINE_CLASSES = [
    ("fire", lambda start, end: start.startswith("u_hub.") and re.match(r"^g_tile\[\d+\]\.u_tile/" + STROBES + "$", end)),
    ("link inputs", lambda start, end: "/" not in start and INPUTS.match(start) and not start.startswith("local_")),
    ("local inputs", lambda start, end: "/" not in start and INPUTS.match(start)),
    ("chunk buffer", lambda start, end: SRAM_PIN.match(start) or SRAM_PIN.match(end)),
    ("outputs", lambda start, end: "/" not in end and OUTPUTS.match(end)),
    ("tile boundary", lambda start, end: TILE_PIN.match(start) or TILE_PIN.match(end)),
    ("other", lambda start, end: True),
]
TILE_CLASSES = [
    ("tile lanes", lambda start, end: start.startswith("g_two_lanes.") or end.startswith("g_two_lanes.")),
    ("tile inputs", lambda start, end: "/" not in start),
    ("tile outputs", lambda start, end: "/" not in end),
    ("other", lambda start, end: True),
]


def read_ends(path):
    ends = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"path classes: {path} has no header line")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path classes: {path}:{number} is not slack, startpoint and endpoint")
            ends.append((float(fields[0]), fields[1], fields[2]))
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    classes = ENGINE_CLASSES if args.level == "engine" else TILE_CLASSES
    found = {name: [] for name, _ in classes}
    for slack, start, end in read_ends(args.ends):
        for name, test in classes:
            if test(start, end):
                found[name].append((slack, start, end))
                break

    print(f"path classes of {args.level} {args.label}".rstrip())
    print(f"{'class':<14} {'failing':>8} {'< 10 ps':>8} {'worst ps':>9}  worst path")
    for name, _ in classes:
        ends = sorted(found[name])
        failing = sum(1 for slack, _, _ in ends if slack < 0)
        close = sum(1 for slack, _, _ in ends if slack < 10)
        if ends:
            slack, start, end = ends[0]
            print(f"{name:<14} {failing:>8} {close:>8} {slack:>9.1f}  {start} -> {end}")
        else:
            print(f"{name:<14} {0:>8} {0:>8} {'-':>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
