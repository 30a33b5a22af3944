import collections
import os
import re
import sys

import numpy as np

# Overflow by layer and zone, from the route guides of a global route. The
# router's own report gives layers only. Each gcell edge counts the nets
# whose guides cross it, against the tracks in the gcell less the layer's
# adjustment, and less a region's cut on top of that. Blockages (straps,
# rails, macro obstructions) are not modelled, so this overflow is an
# estimate: the router's totals by layer are printed beside it.

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ZONES = ["tiles", "channels", "spine", "west strip", "east strip", "north strip", "south strip", "band"]


def read_zones(path):
    zones, layers, adjust = [], {}, []
    for line in open(path):
        if line.startswith("dbu"):
            dbu = float(line.split()[1])
        elif line.startswith("zone"):
            name, box = re.match(r"zone \{(.*)\} (.*)", line).groups()
            zones.append((name, [float(v) * dbu for v in box.split()]))
        elif line.startswith("layer"):
            _, name, direction, adjustment, *patterns = line.split()
            patterns = [(int(patterns[k]), int(patterns[k + 1])) for k in range(0, len(patterns), 2)]
            layers[name] = (direction, patterns, float(adjustment))
        elif line.startswith("adjust"):
            _, name, adjustment, *box = line.split()
            adjust.append((name, float(adjustment), [float(v) * dbu for v in box]))
    return zones, layers, adjust


def read_guides(path):
    boxes = collections.defaultdict(list)
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in LAYERS:
            boxes[fields[4]].append((net, *map(int, fields[:4])))
        elif len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
    return boxes


def router_table(log):
    text = open(log).read()
    table = text[text.rindex("Final congestion report"):].splitlines()
    overflow = {}
    for line in table[3:]:
        fields = line.split()
        if fields and fields[0] in LAYERS:
            overflow[fields[0]] = int(fields[-1])
        if fields and fields[0] == "Total":
            break
    return overflow


def router_zones(report, zones, dbu, router):
    # The router's report lists crowded gcells of both directions summed over
    # layers, capped at 10,000 of each direction, the worst first. It writes
    # none where its own table shows no congestion.
    if not os.path.exists(report):
        if any(router.values()):
            raise SystemExit(f"congestion: {report} is missing, and the router's table has congestion")
        return collections.Counter(), False
    text = open(report).read()
    found = re.findall(r"violation type: (\w+) congestion\n.*?congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       text, re.S)
    overflow = collections.Counter()
    kinds = collections.Counter()
    for kind, value, x1, y1, x2, y2 in found:
        x, y = (float(x1) + float(x2)) / 2 * dbu, (float(y1) + float(y2)) / 2 * dbu
        kinds[kind] += 1
        for name, (zx1, zy1, zx2, zy2) in zones:
            if zx1 <= x < zx2 and zy1 <= y < zy2:
                overflow[name] += int(value)
                break
    return overflow, max(kinds.values(), default=0) >= 10000


def main(log, guide, zone_file, report):
    zones, layers, adjust = read_zones(zone_file)
    boxes = read_guides(guide)
    sizes = collections.Counter(x2 - x1 for layer in boxes.values() for _, x1, _, x2, _ in layer[:20000])
    gcell = sizes.most_common(1)[0][0]
    width = max(box[2] for _, box in zones)
    height = max(box[3] for _, box in zones)
    nx, ny = int(np.ceil(width / gcell)), int(np.ceil(height / gcell))

    centre_x = (np.arange(nx) + 0.5) * gcell
    centre_y = (np.arange(ny) + 0.5) * gcell
    zone_of = np.full((nx, ny), "", dtype=object)
    for name, (x1, y1, x2, y2) in zones:
        inside = np.outer((centre_x >= x1) & (centre_x < x2), (centre_y >= y1) & (centre_y < y2))
        zone_of[inside & (zone_of == "")] = name

    router = router_table(log)
    result = {}
    for layer in LAYERS:
        direction, patterns, adjustment = layers[layer]
        usage = np.zeros((nx, ny), np.int32)
        seen = set()
        for net, x1, y1, x2, y2 in boxes[layer]:
            i1, j1, i2, j2 = x1 // gcell, y1 // gcell, x2 // gcell, y2 // gcell
            if direction == "H":
                edges = [(i, j1) for i in range(i1, i2 - 1)]
            else:
                edges = [(i1, j) for j in range(j1, j2 - 1)]
            for edge in edges:
                if (net, edge) not in seen:
                    seen.add((net, edge))
                    usage[edge] += 1
        across = np.arange((ny if direction == "H" else nx) + 1) * gcell
        tracks = sum(np.floor((across[1:] - 1 - origin) / step) - np.floor((across[:-1] - 1 - origin) / step)
                     for origin, step in patterns)
        tracks = tracks[None, :] if direction == "H" else tracks[:, None]
        capacity = np.floor(tracks * (1 - adjustment)) * np.ones((nx, ny))
        for name, value, (x1, y1, x2, y2) in adjust:
            if name == layer:
                inside = np.outer((centre_x >= x1) & (centre_x < x2), (centre_y >= y1) & (centre_y < y2))
                capacity[inside] = np.floor(capacity[inside] * (1 - value))
        overflow = np.maximum(usage - capacity, 0)
        result[layer] = [int(overflow[zone_of == zone].sum()) for zone in ZONES] + [int(overflow.sum())]

    print("Overflow in tracks by layer and zone, estimated from the guides (gcell %.2f um)" % (gcell / 1000))
    print("%-6s" % "Layer" + "".join("%12s" % zone for zone in ZONES) + "%12s%12s" % ("estimate", "router"))
    for layer in LAYERS:
        print("%-6s" % layer + "".join("%12d" % value for value in result[layer]) + "%12d" % router.get(layer, -1))
    totals = [sum(result[layer][k] for layer in LAYERS) for k in range(len(ZONES) + 1)]
    print("%-6s" % "Total" + "".join("%12d" % value for value in totals) + "%12d" % sum(router.values()))
    dbu = float(open(zone_file).readline().split()[1])
    by_zone, capped = router_zones(report, zones, dbu, router)
    print("%-6s" % "Router" + "".join("%12d" % by_zone[zone] for zone in ZONES) + "%12d" % sum(by_zone.values())
          + ("  (report capped, a lower bound)" if capped else ""))
    print("The router column gives its own totals from its last full route, before repair; the Router line sums")
    print("its congestion report by zone, written after the last incremental route.")


if __name__ == "__main__":
    main(*sys.argv[1:5])
