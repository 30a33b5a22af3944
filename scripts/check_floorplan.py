#!/usr/bin/env python3
"""Hold a placed DEF and its layout settings to the floorplan and scan targets of its level."""

import argparse
import re
import sys

import spares

# TARGETS
TILE_UTILISATION = (0.60, 0.82)      # cells and taps over the core, after placement
TILE_CORE_UTILISATION = 0.68         # planned start, within TILE_START_TOLERANCE
TILE_START_TOLERANCE = 0.03
TILE_ROUTING_LAYER = "M5"
TILE_SCAN_CHAINS = 2
ENGINE_ROUTING_LAYER = "M7"
ENGINE_ASPECT = (1.30, 1.50)
ENGINE_CHANNEL_MAX = 12.0             # the requirements' limit for channels and the spine
ENGINE_CHANNEL_SNAP = 0.048          # one M4 track: place_macro puts the tiles' pins on tracks
ENGINE_SPINE_MAX = 12.0
ENGINE_TOP_SCAN_CHAINS = 4
CLOCK_CORNER_MAX = 20.0              # clk within this distance of the north-west corner
CORNER_PINS_MAX = 80.0               # reset, strap and scan pins near the same corner
UPRIGHT = {"N", "S", "FN", "FS"}     # R0, R180, MY, MX
EDGE_TOLERANCE = 0.01


def fail(problems, text):
    problems.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    design = {"components": [], "pins": {}, "rows": [], "nets": {}}
    section = None
    pin = None
    net = None
    wanted_nets = re.compile(r"^scan_(in|out)\[\d+\]$")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                sites = int(words[words.index("DO") + 1]) if "DO" in words else 1
                step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
                design["rows"].append((float(words[3]), float(words[4]), sites * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"].append((words[1], words[2], place))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "at": None}
                    design["pins"][words[1]] = pin
                if pin is not None:
                    match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match and pin["layer"] is None:
                        pin["layer"] = match.group(1)
                        pin["shape"] = [float(match.group(i)) for i in range(2, 6)]
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match:
                        pin["at"] = (float(match.group(2)), float(match.group(3)))
                        pin["orient"] = match.group(4)
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                if net is not None:
                    connections = re.findall(r"\( (\S+) (\S+) \)", line)
                    net.extend(connections)
                    for instance, pin_name in connections:
                        if instance == "PIN" and wanted_nets.match(pin_name):
                            design["nets"][pin_name] = net
    return design


def pin_box(pin):
    x, y = pin["at"]
    sx0, sy0, sx1, sy1 = pin.get("shape") or (0.0, 0.0, 0.0, 0.0)
    if pin.get("orient") in ("E", "W", "FE", "FW"):
        sx0, sy0, sx1, sy1 = -sy1, sx0, -sy0, sx1
    if pin.get("orient") in ("S", "FN"):
        sx0, sx1 = -sx1, -sx0
    if pin.get("orient") in ("S", "FS"):
        sy0, sy1 = -sy1, -sy0
    return (x + sx0, y + sy0, x + sx1, y + sy1)


def edge_of(design, pin):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    px0, py0, px1, py1 = pin_box(pin)
    tolerance = EDGE_TOLERANCE * dbu + 1
    edges = []
    if abs(px0 - x0) <= tolerance:
        edges.append("west")
    if abs(px1 - x1) <= tolerance:
        edges.append("east")
    if abs(py0 - y0) <= tolerance:
        edges.append("south")
    if abs(py1 - y1) <= tolerance:
        edges.append("north")
    return edges


def check_pins(design, rules, problems, corner_pins=()):
    for name, pin in sorted(design["pins"].items()):
        base = name.split("[")[0]
        if base in ("VDD", "VSS"):
            continue
        if base in corner_pins:
            if pin["at"] is None or not edge_of(design, pin):
                fail(problems, f"pin {name} is not on an edge")
            continue
        if pin["at"] is None:
            fail(problems, f"pin {name} is not placed")
            continue
        for pattern, edge, layers in rules:
            if re.match(pattern, base):
                edges = edge_of(design, pin)
                if edge not in edges:
                    fail(problems, f"pin {name} is on {edges or 'no edge'}, not the {edge} edge")
                if layers and pin["layer"] not in layers:
                    fail(problems, f"pin {name} is on {pin['layer']}, not {'/'.join(layers)}")
                break
        else:
            fail(problems, f"pin {name} has no edge rule")


def core_area(design):
    dbu = design["dbu"]
    ys = sorted({row[1] for row in design["rows"]})
    if len(ys) < 2:
        return 0.0
    height = min(b - a for a, b in zip(ys, ys[1:]))
    return sum(row[2] * height for row in design["rows"]) / dbu / dbu


def check_scan(design, chains, problems):
    flops = [c for c in design["components"] if re.match(r"^(DFF|SDF)", c[1])]
    plain = [c for c in flops if not c[1].startswith("SDF")]
    if not flops:
        fail(problems, "no flip-flops found")
    if plain:
        fail(problems, f"{len(plain)} flip-flops are not scan flops (first: {plain[0][0]} {plain[0][1]})")
    for chain in range(chains):
        for port in ("scan_in", "scan_out"):
            cells = [i for i, _ in design["nets"].get(f"{port}[{chain}]", []) if i != "PIN"]
            if not cells:
                fail(problems, f"{port}[{chain}] is connected to no cell")


def check_tile(design, settings, sizes, problems):
    if settings.get("MAX_ROUTING_LAYER") != TILE_ROUTING_LAYER:
        fail(problems, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TILE_ROUTING_LAYER}")
    check_pins(design, [
        (r"^west_(rx|tx)_data$", "west", ["M4"]),
        (r"^east_(rx|tx)_data$", "east", ["M4"]),
        (r"^(south_(rx|tx)_data|local_rd_data|local_tx_data)$", "south", ["M5"]),
        (r".*", "north", ["M3", "M5"]),
    ], problems)

    area = 0.0
    missing = set()
    for _, master, place in design["components"]:
        if place is None:
            fail(problems, f"unplaced component of {master}")
            continue
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        elif not master.startswith(("FILLER", "DECAP")):
            missing.add(master)
    if missing:
        fail(problems, f"no LEF size for {sorted(missing)[:5]}")
    core = core_area(design)
    utilisation = area / core if core else 0.0
    low, high = TILE_UTILISATION
    if not low <= utilisation <= high:
        fail(problems, f"placed utilisation {utilisation:.1%} is outside {low:.0%} to {high:.0%}")
    print(f"tile: core {core:.0f} um2, placed cells {area:.0f} um2, utilisation {utilisation:.1%}")
    check_scan(design, TILE_SCAN_CHAINS, problems)


def check_engine(design, settings, sizes, problems):
    dbu = design["dbu"]
    if settings.get("MAX_ROUTING_LAYER") != ENGINE_ROUTING_LAYER:
        fail(problems, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {ENGINE_ROUTING_LAYER}")
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    if not ENGINE_ASPECT[0] <= aspect <= ENGINE_ASPECT[1]:
        fail(problems, f"die aspect {aspect:.2f} is outside {ENGINE_ASPECT}")

    # TILES
    tiles = [c for c in design["components"] if c[1] == "cre_tile"]
    if len(tiles) != 12:
        fail(problems, f"{len(tiles)} tiles, not 12")
    tile_width, tile_height = sizes.get("cre_tile", (0.0, 0.0))
    rows = {}
    for name, _, place in tiles:
        if place is None or place[0] not in ("FIXED", "PLACED"):
            fail(problems, f"tile {name} is not placed")
            continue
        rows.setdefault(place[2], []).append((place[1], name, place[3]))
    if len(rows) != 2:
        fail(problems, f"tiles stand in {len(rows)} rows, not 2")
    else:
        south, north = sorted(rows)
        for y, orient in ((north, "FS"), (south, "N")):
            for _, name, got in rows[y]:
                if got != orient:
                    fail(problems, f"tile {name} is {got}, not {orient}")
        spine = (north - south) / dbu - tile_height
        if spine > ENGINE_SPINE_MAX + EDGE_TOLERANCE or spine < 0:
            fail(problems, f"spine is {spine:.2f} um")
        for y in rows:
            xs = sorted(x for x, _, _ in rows[y])
            for left, right in zip(xs, xs[1:]):
                gap = (right - left) / dbu - tile_width
                if gap > ENGINE_CHANNEL_MAX + ENGINE_CHANNEL_SNAP + EDGE_TOLERANCE or gap < 0:
                    fail(problems, f"channel of {gap:.2f} um between tile columns")

    # SRAMS
    rams = [c for c in design["components"] if c[1] == "fakeram7_256x256"]
    if len(rams) != 3:
        fail(problems, f"{len(rams)} SRAMs, not 3")
    south_row = min(rows) if rows else y1
    for name, _, place in rams:
        if place is None:
            fail(problems, f"SRAM {name} is not placed")
            continue
        if place[3] not in UPRIGHT:
            fail(problems, f"SRAM {name} is {place[3]}, turned a quarter turn")
        if place[2] >= south_row:
            fail(problems, f"SRAM {name} is not in the band below the south tile row")

    # KEEP-OUTS
    halo = [float(v) * dbu for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    boxes = []
    for name, master, place in tiles + rams:
        if place:
            width, height = sizes[master]
            if place[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((place[1] - halo[0], place[2] - halo[1],
                          place[1] + width * dbu + halo[0], place[2] + height * dbu + halo[1], name))
    intruders = 0
    for name, master, place in design["components"]:
        if master in ("cre_tile", "fakeram7_256x256") or place is None or master not in sizes:
            continue
        x, y = place[1], place[2]
        width, height = sizes[master]
        for bx0, by0, bx1, by1, macro in boxes:
            if x < bx1 and x + width * dbu > bx0 and y < by1 and y + height * dbu > by0:
                intruders += 1
                if intruders <= 3:
                    fail(problems, f"cell {name} lies within the keep-out of {macro}")
                break
    if intruders > 3:
        fail(problems, f"{intruders} cells lie within macro keep-outs in all")

    # PINS
    check_pins(design, [
        (r"^north_", "north", ["M5", "M7"]),
        (r"^south_|^local_", "south", ["M5", "M7"]),
        (r"^east_", "east", ["M4", "M6"]),
        (r"^west_", "west", ["M4", "M6"]),
    ], problems, corner_pins=("clk", "rst_n", "block_id", "scan_en", "scan_in", "scan_out"))
    for name, pin in design["pins"].items():
        base = name.split("[")[0]
        if base in ("clk", "rst_n", "block_id", "scan_en", "scan_in", "scan_out") and pin["at"]:
            distance = (abs(pin["at"][0] - x0) + abs(pin["at"][1] - y1)) / dbu
            limit = CLOCK_CORNER_MAX if base == "clk" else CORNER_PINS_MAX
            if distance > limit:
                fail(problems, f"pin {name} is {distance:.1f} um from the north-west corner")

    # SCAN
    # The tile chains run through buffers and the tiles themselves, so their tracing is left to the scan
    # shift check, which follows every chain pin to pin.
    check_scan(design, ENGINE_TOP_SCAN_CHAINS, problems)


# SPARE CLOCKS
# Every spare flop must hang on an ungated leaf, so its clock is traced through the DEF's nets to clk.
def check_spare_clocks(def_file, lefs, problems):
    flops, found = spares.check_spare_clocks(spares.read_def(def_file), spares.read_cells(lefs))
    for problem in found:
        fail(problems, problem)
    if flops and not found:
        print(f"spares: {flops} spare flops clocked from clk through buffers and inverters only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-only", action="store_true")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    problems = []
    if args.spares_only:
        name = "spare clock check"
    elif args.level == "tile":
        name = "floorplan check"
        check_tile(design, settings, sizes, problems)
    else:
        name = "floorplan check"
        check_engine(design, settings, sizes, problems)
    check_spare_clocks(args.def_file, args.lef, problems)
    for problem in problems:
        print(f"FLOORPLAN FAIL {problem}")
    if problems:
        print(f"{name} of {args.level}: {len(problems)} problems")
        return 1
    print(f"{name} of {args.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
