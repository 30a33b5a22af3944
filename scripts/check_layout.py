#!/usr/bin/env python3
"""Judge the figures of a layout check log against the open items in signoff/pending."""

import argparse
import re
import sys

# A figure fails when the test is true. Each failure needs a pending row named
# LEVEL-layout-KEY, a project key without a colon.
RULES = [
    ("setup_wns_ps", "setup", lambda v: v < 0.0),
    ("hold_wns_ps", "hold", lambda v: v < 0.0),
    ("unconstrained_lines", "unconstrained", lambda v: v > 0),
    ("illegal_placement", "placement", lambda v: v > 0),
    ("unconnected_supply_pins", "supply", lambda v: v > 0),
    ("grid_broken_VDD", "supply", lambda v: v > 0),
    ("grid_broken_VSS", "supply", lambda v: v > 0),
    ("unrouted_nets", "unrouted", lambda v: v > 0),
    ("router_violations", "drc", lambda v: v > 0),
    ("change_check_violations", "drc", lambda v: v > 0),
    ("sdc_unmatched", "sdc", lambda v: v > 0),
    ("groute_overflow", "overflow", lambda v: v > 0),
]
# Hold is judged from the clock tree on; at placement the clocks are ideal.
REQUIRED = {
    "place": ["setup_wns_ps", "unconstrained_lines", "illegal_placement",
              "unconnected_supply_pins", "grid_broken_VDD", "grid_broken_VSS", "sdc_unmatched"],
}
REQUIRED["groute"] = ["setup_wns_ps", "groute_overflow"]
REQUIRED["route"] = REQUIRED["place"] + ["hold_wns_ps", "unrouted_nets", "router_violations"]
UNMATCHED = re.compile(r"\[WARNING (STA|ORD)-\d+\].*(not found|matches nothing|no objects)", re.IGNORECASE)


def read_pending(path):
    rows = {}
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, _, reason = line.partition(" ")
                    rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def change_violations(report, rerouted):
    """Counts the violations of the change's check that name a rerouted net; None if unreadable."""
    if not rerouted:
        print("no list of rerouted nets given")
        return None
    try:
        nets = set(open(rerouted).read().split())
        text = open(report).read()
    except FileNotFoundError as error:
        print(f"change check: {error}")
        return None
    if not nets:
        print(f"change check: {rerouted} lists no net")
        return None
    blocks = text.split("violation type: ")
    if blocks[0].strip():
        print(f"change check: unread line in {report}: {blocks[0].splitlines()[0]}")
        return None
    count = 0
    for block in blocks[1:]:
        srcs = re.search(r"srcs: (.*)", block)
        if not srcs or not re.search(r"bbox = ", block):
            print(f"change check: unread violation in {report}: {block[:120]!r}")
            return None
        named = set(re.findall(r"net:(\S+)", srcs.group(1)))
        if named & nets:
            count += 1
            print(f"change check: {block.splitlines()[0].strip()} on {' '.join(sorted(named))}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", choices=["place", "groute", "route"], required=True)
    parser.add_argument("--log", required=True, help="the check at the slow corner")
    parser.add_argument("--fast-log", help="the check at the fast corner, for hold")
    parser.add_argument("--drc", help="the router's log: its last 'Number of violations' line counts")
    parser.add_argument("--change-check", help="a metal-only change: the router's rule check of the whole "
                        "changed layout (flow/engine/change_check.tcl); violations that name a rerouted net count")
    parser.add_argument("--rerouted", help="the change's rerouted nets, one a line")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = {}
    unmatched = 0
    with open(args.log) as log:
        for line in log:
            match = re.match(r"^figure (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif UNMATCHED.search(line):
                unmatched += 1
                print(f"unmatched constraint: {line.strip()}")
    if args.stage != "groute":
        figures["sdc_unmatched"] = unmatched
    figures.pop("hold_wns_ps", None)
    if args.stage == "route" and not args.fast_log:
        print("no fast-corner log given")
        return 1
    with open(args.fast_log or "/dev/null") as log:
        for line in log:
            match = re.match(r"^figure hold_wns_ps (\S+)$", line.strip())
            if match:
                figures["hold_wns_ps"] = float(match.group(1))
    if args.stage == "route":
        if not args.drc:
            print("no router violation report given")
            return 1
        # The router's report file keeps the last round that it wrote out, not the last round; the log
        # has the count of every round.
        counts = []
        try:
            with open(args.drc) as log:
                for line in log:
                    match = re.search(r"Number of violations = (\d+)", line)
                    if match:
                        counts.append(int(match.group(1)))
        except FileNotFoundError:
            print(f"router log {args.drc} is missing")
            return 1
        if not counts:
            print(f"router log {args.drc} has no count of violations")
            return 1
        figures["router_violations"] = counts[-1]
    if args.change_check:
        count = change_violations(args.change_check, args.rerouted)
        if count is None:
            return 1
        figures["change_check_violations"] = count

    pending = read_pending(args.pending)
    problems = 0
    required = REQUIRED[args.stage] + (["change_check_violations"] if args.change_check else [])
    for name in required:
        if name not in figures:
            print(f"LAYOUT FAIL figure {name} is missing from {args.log}")
            problems += 1
    for name, key, failed in RULES:
        if name not in figures or name not in required:
            continue
        value = figures[name]
        row = f"{args.level}-layout-{key}"
        if failed(value):
            if row in pending:
                print(f"open   {name} = {value:g} (listed: {row})")
            else:
                print(f"LAYOUT FAIL {name} = {value:g}, and signoff/pending has no row {row}")
                problems += 1
        else:
            print(f"ok     {name} = {value:g}")
    print(f"layout check of {args.level} at {args.stage}: {'pass' if not problems else f'{problems} problems'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
