#!/usr/bin/env python3
"""The latest arrival at the tiles' inputs and the time after their outputs, by the tile's budget groups."""
import argparse
import re
import sys

GROUPS = [
    ("data inputs", "input", r"(north|east|south|west)_rx_data|local_rd_data"),
    ("strobes", "input", r"rx_push|local_push|rx_pop|local_pop|reduce_fire|pass_fire|lout_pop|local_clear"),
    ("other inputs", "input", r"rst_n|opa_port|opb_port|opc_port|operand_en|(north|east|south|west|local)_src"),
    ("outputs", "output", r".*"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    worst = {name: None for name, _, _ in GROUPS}
    counts = {name: 0 for name, _, _ in GROUPS}
    with open(args.pins) as text:
        if text.readline().split() != ["pin", "direction", "ps"]:
            sys.exit(f"tile budgets: {args.pins} has no header line")
        for number, line in enumerate(text, 2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"tile budgets: {args.pins}:{number} is not pin, direction and time")
            pin, direction, value = fields[0], fields[1], float(fields[2])
            port = pin.split("/", 1)[1]
            for name, kind, pattern in GROUPS:
                if kind == direction and re.match(pattern, port):
                    counts[name] += 1
                    if worst[name] is None or value > worst[name][0]:
                        worst[name] = (value, pin)
                    break
            else:
                sys.exit(f"tile budgets: {pin} is in no group")

    print(f"tile pins at the top {args.label}".rstrip())
    print(f"{'group':<14} {'pins':>6} {'worst ps':>9}  pin")
    for name, _, _ in GROUPS:
        if worst[name] is None:
            sys.exit(f"tile budgets: no pin of {name}")
        value, pin = worst[name]
        print(f"{name:<14} {counts[name]:>6} {value:>9.1f}  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
