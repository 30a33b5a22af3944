#!/usr/bin/env python3
"""The top's added cells by cause, from the facts that flow/engine/causes.tcl writes for one stage."""

import argparse
import collections
import os
import re
import statistics
import sys

from cell_kinds import kind

GROUPS = ("clock tree", "registers", "repair buffers", "hold cells", "port buffers", "scan enable", "logic",
          "SRAMs", "tiles", "physical")
HOLD_CLASSES = ("link input", "local input", "scan hop", "internal data", "SRAM input", "tile input", "other")
NET_CLASSES = ("east link", "west link", "north link", "south link", "local", "fire and enable", "scan enable",
               "other")

LINK_SIDES = ("north", "east", "south", "west")  # g_link[0] to g_link[3]
SIDE = re.compile(r"^(north|east|south|west|local)_")
DATA_PIN = re.compile(r"^(north|east|south|west|local)_(rx|tx|rd)_data")
LINK_REGISTER = re.compile(r"^g_link\[(\d)\]\.u_(rx|tx)\.")
LOCAL_REGISTER = re.compile(r"^u_(local_rx|skid)\.")
CONTROLLER = re.compile(r"^u_(hub|chunk|config)\.")
FANOUT = 32  # loads on a tree that make it a fan-out net


class FactError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def group(instance, master):
    """The cause of one instance of the top, for its cell count and its power."""
    if master == "cre_tile":
        return "tiles"
    if master == "fakeram7_256x256":
        return "SRAMs"
    if plain(instance).startswith("port_buffer_"):
        return "port buffers"
    cell = kind(instance, master)
    return {"clock": "clock tree", "macros": "logic"}.get(cell, cell)


def read_table(path, columns, numbers=()):
    """Rows of a tab-separated table with exactly these columns, the named ones as numbers."""
    if not os.path.isfile(path):
        raise FactError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            raise FactError(f"{path}: header {header}, expected {list(columns)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FactError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            row["line"] = number
            for name in numbers:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise FactError(f"{path}:{number}: {name} is {row[name]!r}") from None
            rows.append(row)
    return rows


# HOLD CELLS
def hold_cells(field, where):
    if field == "-":
        return []
    cells = []
    for item in field.split(" "):
        name, _, delay = item.rpartition("=")
        try:
            cells.append((name, float(delay)))
        except ValueError:
            raise FactError(f"{where}: hold cell {item!r}") from None
    return cells


def is_register(master):
    return master.split("_ASAP7")[0].startswith(("DFF", "SDF"))


def endpoint_class(row):
    master, pin = row["endpoint_master"], row["endpoint_pin"]
    if master == "fakeram7_256x256":
        return "SRAM input"
    if master == "cre_tile":
        return "tile input"
    if not is_register(master):
        return "other"
    if pin == "SI":
        return "scan hop"
    if pin != "D":
        return "other"
    if row["start_master"] == "port":
        side = SIDE.match(row["start"])
        if side:
            return "local input" if side.group(1) == "local" else "link input"
        return "other"
    if is_register(row["start_master"]):
        return "internal data"
    return "other"


def launch_branch(row):
    return "port" if row["start_master"] == "port" else row["launch_branch"]


def capture_branch(row):
    return "port" if row["endpoint_master"] == "port" else row["capture_branch"]


def hold_report(folder, instances):
    columns = ("endpoint", "endpoint_master", "endpoint_pin", "capture_branch", "start", "start_master", "start_pin",
               "launch_branch", "slack_ps", "hold_cells")
    hold = read_table(os.path.join(folder, "endpoints_min.tsv"), columns, ("slack_ps",))
    setup = read_table(os.path.join(folder, "endpoints_max.tsv"), columns, ("slack_ps",))
    setup_slack = {(row["endpoint"], row["endpoint_pin"]): row["slack_ps"] for row in setup}

    # Each cell counts once, at the worst endpoint whose worst path runs through it.
    hold.sort(key=lambda row: row["slack_ps"])
    owner = {}
    ends = []
    for row in hold:
        cells = hold_cells(row["hold_cells"], f"endpoints_min.tsv:{row['line']}")
        if not cells:
            continue
        own = [(name, delay) for name, delay in cells if name not in owner]
        for name, delay in own:
            owner[name] = delay
        padding = sum(delay for _, delay in cells)
        key = (row["endpoint"], row["endpoint_pin"])
        ends.append({
            "endpoint": plain(row["endpoint"]) + ("" if row["endpoint_master"] == "port" else "/" + row["endpoint_pin"]),
            "class": endpoint_class(row),
            "launch": launch_branch(row),
            "capture": capture_branch(row),
            "start": plain(row["start"]),
            "cells_on_path": len(cells),
            "own_cells": len(own),
            "own_delay": sum(delay for _, delay in own),
            "padding_ps": padding,
            "hold_ps": row["slack_ps"],
            "unpadded_ps": row["slack_ps"] - padding,
            "setup_ps": setup_slack.get(key),
        })

    all_hold = [name for name, master in instances if group(name, master) == "hold cells"]
    off_path = collections.Counter(re.sub(r"\d+$", "", plain(name)) for name in all_hold if name not in owner)

    with open(os.path.join(folder, "hold_endpoints.tsv"), "w") as out:
        out.write("endpoint\tclass\tlaunch_branch\tcapture_branch\tstart\thold_cells_on_path\thold_delay_ps\t"
                  "hold_slack_FF_ps\tslack_without_ps\tsetup_slack_SS_ps\n")
        for end in ends:
            setup_text = "NA" if end["setup_ps"] is None else f"{end['setup_ps']:.1f}"
            out.write(f"{end['endpoint']}\t{end['class']}\t{end['launch']}\t{end['capture']}\t{end['start']}\t"
                      f"{end['cells_on_path']}\t{end['padding_ps']:.1f}\t{end['hold_ps']:.1f}\t"
                      f"{end['unpadded_ps']:.1f}\t{setup_text}\n")

    rows = collections.defaultdict(list)
    for end in ends:
        rows[(end["class"], end["launch"], end["capture"])].append(end)
    order = {name: index for index, name in enumerate(HOLD_CLASSES)}
    table = []
    for (name, launch, capture), members in sorted(rows.items(), key=lambda item: (order[item[0][0]], -len(item[1]))):
        cells = sum(end["own_cells"] for end in members)
        setups = [end["setup_ps"] for end in members if end["setup_ps"] is not None]
        table.append({
            "class": name, "launch": launch, "capture": capture, "endpoints": len(members), "cells": cells,
            "delay": sum(end["own_delay"] for end in members) / cells if cells else 0.0,
            "padding": statistics.fmean(end["padding_ps"] for end in members),
            "hold_worst": min(end["hold_ps"] for end in members),
            "hold_mean": statistics.fmean(end["hold_ps"] for end in members),
            "without_worst": min(end["unpadded_ps"] for end in members),
            "without_mean": statistics.fmean(end["unpadded_ps"] for end in members),
            "setup_worst": min(setups) if setups else None,
        })
    with open(os.path.join(folder, "hold_classes.tsv"), "w") as out:
        out.write("class\tlaunch_branch\tcapture_branch\tendpoints\thold_cells\tmean_cell_delay_FF_ps\tmean_padding_FF_ps\t"
                  "worst_hold_FF_ps\tmean_hold_FF_ps\tworst_without_ps\tmean_without_ps\tworst_setup_SS_ps\n")
        for row in table:
            setup_text = "NA" if row["setup_worst"] is None else f"{row['setup_worst']:.1f}"
            out.write(f"{row['class']}\t{row['launch']}\t{row['capture']}\t{row['endpoints']}\t{row['cells']}\t"
                      f"{row['delay']:.1f}\t{row['padding']:.1f}\t{row['hold_worst']:.1f}\t{row['hold_mean']:.1f}\t"
                      f"{row['without_worst']:.1f}\t{row['without_mean']:.1f}\t{setup_text}\n")
    return table, len(all_hold), off_path


# REPAIR BUFFERS
def side_of(name):
    """The link side or local port that one end of a tree belongs to, if it is link or local data."""
    name = plain(name)
    if name.startswith("port:"):
        port = name[5:]
        side = SIDE.match(port)
        return side.group(1) if side else None
    instance, _, pin = name.rpartition("/")
    if instance.startswith("g_tile["):
        side = DATA_PIN.match(pin)
        return side.group(1) if side else None
    link = LINK_REGISTER.match(instance)
    if link:
        return LINK_SIDES[int(link.group(1))]
    if LOCAL_REGISTER.match(instance):
        return "local"
    return None


def end_kind(name):
    name = plain(name)
    if name.startswith("port:"):
        return "port"
    instance = name.rpartition("/")[0]
    if instance.startswith("g_tile["):
        return "tile"
    if LINK_REGISTER.match(instance) or LOCAL_REGISTER.match(instance):
        return "link register"
    if instance.startswith("port_buffer_"):
        return "port buffer"
    if instance.startswith("g_ram["):
        return "SRAM"
    return "cell"


def net_class(tree):
    root, loads = tree["root"], tree["loads"]
    if plain(root).startswith(("port:scan_en", "scan_en_")):
        return "scan enable"
    sides = [side_of(root)] if side_of(root) else [side for side in map(side_of, loads) if side]
    if not sides and any(plain(load).startswith("g_ram[") and "/wd_in" in load for load in loads):
        sides = ["local"]
    if sides:
        return link_class(sides)
    root_instance = plain(root).rpartition("/")[0]
    controls = sum(1 for load in loads if end_kind(load) in ("tile", "SRAM") or load.endswith("/ENA"))
    if CONTROLLER.match(root_instance) or any(CONTROLLER.match(source) for source in tree["sources"]) \
            or controls * 2 > len(loads) or len(loads) >= FANOUT:
        return "fire and enable"
    sides = [side for side in (side_of(source + "/Q") for source in tree["sources"]) if side]
    if sides:
        return link_class(sides)
    return "other"


def link_class(sides):
    side = collections.Counter(sides).most_common(1)[0][0]
    return "local" if side == "local" else f"{side} link"


def route(tree):
    ends = collections.Counter(end_kind(load) for load in tree["loads"])
    to = ends.most_common(1)[0][0] if ends else "nothing"
    return f"{end_kind(tree['root'])} to {to}"


def size_of(master):
    return master.split("_ASAP7")[0]


def repair_report(folder):
    columns = ("root", "root_master", "root_sources", "buffers", "masters", "nets", "length_um", "length_source",
               "loads")
    trees = read_table(os.path.join(folder, "repair_trees.tsv"), columns, ("buffers", "nets", "length_um"))
    for number, tree in enumerate(trees, start=2):
        tree["loads"] = tree["loads"].split(" ") if tree["loads"] else []
        tree["sources"] = [] if tree["root_sources"] == "-" else plain(tree["root_sources"]).split(" ")
        masters = collections.Counter()
        for item in tree["masters"].split(" ") if tree["masters"] else []:
            master, _, count = item.rpartition(":")
            if not count.isdigit():
                raise FactError(f"repair_trees.tsv:{number}: master {item!r}")
            masters[size_of(master)] += int(count)
        if sum(masters.values()) != tree["buffers"]:
            raise FactError(f"repair_trees.tsv:{number}: masters add up to {sum(masters.values())}, "
                            f"not {tree['buffers']:.0f} buffers")
        tree["sizes"] = masters
        tree["class"] = net_class(tree)
        tree["route"] = route(tree)

    with open(os.path.join(folder, "repair_nets.tsv"), "w") as out:
        out.write("root\tclass\troute\tbuffers\tlength_um\tlength_source\tloads\n")
        for tree in sorted(trees, key=lambda tree: -tree["buffers"]):
            out.write(f"{plain(tree['root'])}\t{tree['class']}\t{tree['route']}\t{tree['buffers']:.0f}\t"
                      f"{tree['length_um']:.1f}\t{tree['length_source']}\t{len(tree['loads'])}\n")

    classes = {name: {"nets": 0, "buffers": 0, "length": 0.0, "sizes": collections.Counter(),
                      "routes": collections.Counter()} for name in NET_CLASSES}
    for tree in trees:
        entry = classes[tree["class"]]
        entry["nets"] += 1
        entry["buffers"] += tree["buffers"]
        entry["length"] += tree["length_um"] / 1000.0
        entry["sizes"].update(tree["sizes"])
        entry["routes"][tree["route"]] += tree["buffers"]
    source = "routed" if any(tree["length_source"] == "routed" for tree in trees) else "hpwl"
    with open(os.path.join(folder, "repair_classes.tsv"), "w") as out:
        out.write(f"class\tnets\tbuffers\t{source}_mm\tbuffers_per_mm\tmain_route\n")
        for name, entry in classes.items():
            route_name = entry["routes"].most_common(1)[0][0] if entry["routes"] else "-"
            density = entry["buffers"] / entry["length"] if entry["length"] else 0.0
            out.write(f"{name}\t{entry['nets']}\t{entry['buffers']:.0f}\t{entry['length']:.1f}\t{density:.1f}\t"
                      f"{route_name}\n")
    with open(os.path.join(folder, "repair_masters.tsv"), "w") as out:
        out.write("class\tmaster\tbuffers\n")
        for name, entry in classes.items():
            for size, count in sorted(entry["sizes"].items()):
                out.write(f"{name}\t{size}\t{count}\n")
    return classes, source, trees


# CELLS
def cell_report(folder):
    rows = read_table(os.path.join(folder, "instances.tsv"), ("instance", "master"))
    instances = [(row["instance"], row["master"]) for row in rows]
    counts = collections.Counter(group(name, master) for name, master in instances)
    with open(os.path.join(folder, "cells.tsv"), "w") as out:
        out.write("group\tcells\n")
        for name in GROUPS:
            out.write(f"{name}\t{counts[name]}\n")
    return instances, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the stage's folder of facts, where the tables go too")
    parser.add_argument("--label", default="stage")
    args = parser.parse_args()

    try:
        instances, counts = cell_report(args.folder)
        hold, hold_total, off_path = hold_report(args.folder, instances)
        classes, source, trees = repair_report(args.folder)
    except (FactError, OSError) as error:
        print(f"causes: {error}", file=sys.stderr)
        return 2

    lines = [f"Causes of the top's cells at {args.label}", ""]
    lines.append("CELLS")
    for name in GROUPS:
        if name != "physical":
            lines.append(f"  {name:<16} {counts[name]:>8}")

    lines += ["", f"HOLD CELLS BY ENDPOINT CLASS ({hold_total} hold cells, delays and hold slack at FF, setup at SS)"]
    lines.append(f"  {'class':<14} {'launch':<10} {'capture':<10} {'ends':>6} {'cells':>6} {'ps/cell':>7} "
                 f"{'hold':>7} {'without':>8} {'setup':>7}")
    shown = 0
    for row in hold:
        if row["cells"] < 20:
            continue
        shown += row["cells"]
        setup_text = "NA" if row["setup_worst"] is None else f"{row['setup_worst']:.1f}"
        lines.append(f"  {row['class']:<14} {row['launch']:<10} {row['capture']:<10} {row['endpoints']:>6} "
                     f"{row['cells']:>6} {row['delay']:>7.1f} {row['padding']:>6.1f} {row['hold_worst']:>7.1f} {row['without_worst']:>8.1f} "
                     f"{setup_text:>7}")
    attributed = sum(row["cells"] for row in hold)
    lines.append(f"  (worst slacks in ps; {attributed - shown} cells in rows of fewer than 20 left out here)")
    for name in HOLD_CLASSES:
        members = [row for row in hold if row["class"] == name]
        if members:
            cells = sum(row["cells"] for row in members)
            delay = sum(row["cells"] * row["delay"] for row in members) / cells if cells else 0.0
            lines.append(f"  {name:<14} {sum(row['endpoints'] for row in members):>6} endpoints {cells:>6} cells "
                         f"{delay:>5.1f} ps each")
    if off_path:
        listed = ", ".join(f"{name} {count}" for name, count in off_path.most_common())
        lines.append(f"  on no endpoint's worst min path: {sum(off_path.values())} ({listed})")

    total_buffers = sum(entry["buffers"] for entry in classes.values())
    lines += ["", f"REPAIR BUFFERS BY NET CLASS ({total_buffers:.0f} buffers on {len(trees)} trees, {source} length)"]
    lines.append(f"  {'class':<16} {'nets':>6} {'buffers':>8} {'mm':>7} {'per mm':>7}  main sizes")
    for name, entry in classes.items():
        density = entry["buffers"] / entry["length"] if entry["length"] else 0.0
        sizes = " ".join(f"{size} {count}" for size, count in entry["sizes"].most_common(3))
        lines.append(f"  {name:<16} {entry['nets']:>6} {entry['buffers']:>8.0f} {entry['length']:>7.1f} "
                     f"{density:>7.1f}  {sizes}")
    into = [tree for tree in trees if tree["route"].endswith(" to tile")]
    out_of = [tree for tree in trees if tree["route"].startswith("tile to ")]
    for name, members in (("into the tiles", into), ("out of the tiles", out_of)):
        lines.append(f"  {name:<16} {len(members):>6} {sum(tree['buffers'] for tree in members):>8.0f} "
                     f"{sum(tree['length_um'] for tree in members) / 1000.0:>7.1f}")
    remapped = sum(tree["sizes"][size] for tree in trees for size in tree["sizes"]
                   if not size.startswith(("BUF", "INV", "HB")))
    delay_cells = sum(tree["sizes"][size] for tree in trees for size in tree["sizes"] if size.startswith("HB"))
    lines.append(f"  ({remapped} of these are remapped logic, and {delay_cells} delay cells that count as hold cells above)")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.folder, "summary.txt"), "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
