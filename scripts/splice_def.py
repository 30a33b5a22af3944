#!/usr/bin/env python3
"""Puts the routed wiring of a change's nets into the patched DEF."""
import argparse
import re
import sys


def net_blocks(lines):
    """Maps each net of the NETS section to its (first, last) line index."""
    blocks = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            blocks[name] = (start, index)
            start = None
    return blocks


def via_section(lines):
    """Returns the index of the VIAS line, of its END line and the via definitions by name."""
    head = end = None
    vias = {}
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            head = index
        elif line.startswith("END VIAS"):
            end = index
            break
        elif head is not None:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                vias[match.group(1)] = line
    return head, end, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.touched).read().split() if name]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    patched_blocks = net_blocks(patched)
    routed_blocks = net_blocks(routed)

    replace = {}
    for name in touched:
        if name not in patched_blocks:
            sys.exit(f"splice: net {name} is not in {args.patched}")
        if name not in routed_blocks:
            sys.exit(f"splice: net {name} was not routed in {args.routed}")
        first, last = routed_blocks[name]
        block = routed[first:last + 1]
        if not any("ROUTED" in line for line in block):
            sys.exit(f"splice: net {name} has no wiring in {args.routed}")
        replace[patched_blocks[name][0]] = (patched_blocks[name][1], block)

    # The router may define vias of its own; they join the patched DEF's list.
    head, end, patched_vias = via_section(patched)
    _, _, routed_vias = via_section(routed)
    added = [line for name, line in routed_vias.items() if name not in patched_vias]
    if added:
        if head is None:
            sys.exit(f"splice: {args.patched} has no VIAS section for the router's vias")
        patched[head] = f"VIAS {len(patched_vias) + len(added)} ;\n"
        replace[end] = (end, added + [patched[end]])

    with open(args.out, "w") as out:
        index = 0
        while index < len(patched):
            if index in replace:
                last, block = replace[index]
                out.writelines(block)
                index = last + 1
            else:
                out.write(patched[index])
                index += 1
    print(f"splice: {len(touched)} nets routed into {args.out}, {len(added)} vias added")


if __name__ == "__main__":
    main()
