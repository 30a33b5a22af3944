#!/usr/bin/env python3
"""Renames instances of a flat Verilog netlist by a two-column table (old name, new name)."""
import argparse
import re
import sys


def verilog_name(name):
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
    return name if plain else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    renames = {}
    for line in open(args.table):
        if line.startswith("#") or not line.strip():
            continue
        old, new = line.rstrip("\n").split("\t")
        if old == "spare":
            continue
        renames[old] = new.replace("\\", "")
    text = open(args.netlist).read()
    for old, new in renames.items():
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(verilog_name(old)) + r"(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename: instance {old} found {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"rename: {len(renames)} instances renamed by {args.table}")


if __name__ == "__main__":
    main()
