#!/usr/bin/env python3
"""Bench runs and sources of the design description, with the own runs and probes beside them."""

import argparse
import json
import os
import sys


def run_name(plusargs):
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(value if key in ("test", "seed") else key if not value else f"{key}-{value}")
    return "-".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["sources", "top", "names", "args"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--own", default="", help="plusargs of the own runs, with a semicolon after each but the last")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--probes", nargs="*", default=[])
    parser.add_argument("--swap", default="", help="folder whose files replace RTL files of the same name")
    parser.add_argument("--name", help="run whose plusargs are printed")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    runs = bench["plusargs"] + [run.strip() for run in args.own.split(";") if run.strip()]

    if args.what == "sources":
        rtl = []
        for path in design["files"]:
            swapped = os.path.join(args.swap, os.path.basename(path)) if args.swap else ""
            rtl.append(swapped if swapped and os.path.exists(swapped) else path)
        print(" ".join(rtl + args.models + bench["files"] + args.probes))
    elif args.what == "top":
        print(bench["top"])
    elif args.what == "names":
        names = [run_name(run) for run in runs]
        if len(set(names)) != len(names):
            sys.exit("bench_runs: two runs have the same name")
        print(" ".join(names))
    else:
        matches = [run for run in runs if run_name(run) == args.name]
        if len(matches) != 1:
            sys.exit(f"bench_runs: no run named {args.name}")
        print(matches[0])


if __name__ == "__main__":
    main()
