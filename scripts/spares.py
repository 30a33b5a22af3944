#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

REGIONS = {
    "engine": ("hub", "north", "east", "south", "west", "chunk", "spine", "channel"),
    "tile": ("grid",),
}
KINDS = ("ff", "nand2", "nor2", "inv", "buf", "aoi22", "oai22", "ao22", "tiehi", "tielo")
SPARE_NAME = re.compile(r"^spare_([a-z]+)_(\d+)_(?:(ff)\d+|(nand2|nor2|inv|buf|aoi22|oai22|ao22)_\d+|(tiehi|tielo))$")
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")
CLOCK_GATE = "ICG"
FLOP = ("SDF", "DFF")
TIE = {"TIEHI": "tiehi", "TIELO": "tielo"}


# LEF
def read_cells(paths):
    cells = {}
    for path in paths:
        name = macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    cells[name] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = macro = pin = None
    return cells


def is_standard_cell(cell):
    kind = cell["class"].split()
    return bool(kind) and kind[0] == "CORE" and not (set(kind[1:]) & {"SPACER", "WELLTAP"})


# DEF
class Design:
    def __init__(self):
        self.name = None
        self.dbu = 1000.0
        self.die = None
        self.components = {}     # name -> (master, status, x, y, orient)
        self.ports = {}          # port -> direction
        self.nets = {}           # net -> [(instance, pin)]
        self.pins_of = {}        # instance -> {pin: net}

    def master(self, instance):
        component = self.components.get(instance)
        return component[0] if component else None


def statements(lines, first):
    words = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and stripped.split()[1] == first:
            return
        if stripped.startswith("- "):
            words = []
        if words is None:
            continue
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = None


# Connections only: the routing of each net is skipped.
def net_statements(lines):
    net = None
    connections = []
    wiring = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            words = stripped.split()
            net, connections, wiring = words[1], [], False
            words = words[2:]
        elif net is None:
            continue
        elif wiring:
            if stripped.endswith(";"):
                yield net, connections
                net = None
            continue
        else:
            words = stripped.split()
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if word in ("+", ";"):
                wiring = True
                break
            index += 1
        if stripped.endswith(";"):
            yield net, connections
            net = None


def read_def(path):
    design = Design()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                design.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                for statement in statements(lines, "COMPONENTS"):
                    status, x, y, orient = "UNPLACED", None, None, None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index - 1] == "+":
                            status = word
                            x, y = float(statement[index + 2]), float(statement[index + 3])
                            orient = statement[index + 5]
                            break
                    design.components[statement[1]] = (statement[2], status, x, y, orient)
            elif words[0] == "PINS":
                for statement in statements(lines, "PINS"):
                    if "DIRECTION" in statement:
                        design.ports[statement[1]] = statement[statement.index("DIRECTION") + 1]
            elif words[0] == "NETS":
                for net, connections in net_statements(lines):
                    design.nets[net] = connections
                    for instance, pin in connections:
                        if instance != "PIN":
                            design.pins_of.setdefault(instance, {})[pin] = net
    return design


# SPARE NAMES
def spare_kind(instance):
    match = SPARE_NAME.match(instance)
    if not match:
        return None
    region, number = match.group(1), match.group(2)
    kind = match.group(3) or match.group(4) or match.group(5)
    return region, f"spare_{region}_{number}", kind


def is_flop(master):
    return master.startswith(FLOP)


def spare_flops(design):
    return sorted(name for name, component in design.components.items()
                  if name.startswith("spare_") and is_flop(component[0]))


# CLOCK TRACE
def drivers(design, cells, net):
    found, unknown = [], []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.ports.get(pin) == "INPUT":
                found.append((instance, pin))
            continue
        master = design.master(instance)
        direction = cells.get(master, {}).get("pins", {}).get(pin)
        if direction is None:
            unknown.append(f"{instance} ({master})")
        elif direction == "OUTPUT":
            found.append((instance, pin))
    return found, unknown


# Returns what stops the trace from the flop's CLK back to the port, or None.
def trace_clock(design, cells, flop, port="clk"):
    net = design.pins_of.get(flop, {}).get("CLK")
    if net is None:
        return "its CLK is on no net"
    seen = set()
    while True:
        if net in seen:
            return f"its clock loops back to net {net}"
        seen.add(net)
        found, unknown = drivers(design, cells, net)
        if not found:
            if unknown:
                return f"net {net} has no driver with a known pin direction (no LEF pin for {unknown[0]})"
            return f"its clock breaks at net {net}, which nothing drives"
        if len(found) > 1:
            return f"net {net} has {len(found)} drivers"
        instance, pin = found[0]
        if instance == "PIN":
            return None if pin == port else f"its clock comes from port {pin}, not {port}"
        master = design.master(instance)
        if master.startswith(CLOCK_GATE):
            return f"its clock passes clock gate {instance} ({master})"
        if not master.startswith(CLOCK_PASS):
            return f"its clock passes cell {instance} ({master}), which is not a buffer or inverter"
        inputs = [p for p, d in cells[master]["pins"].items() if d == "INPUT"]
        if len(inputs) != 1:
            return f"its clock passes {instance} ({master}) with {len(inputs)} inputs"
        net = design.pins_of.get(instance, {}).get(inputs[0])
        if net is None:
            return f"its clock breaks at {instance} ({master}), whose {inputs[0]} is on no net"


def check_spare_clocks(design, cells):
    flops = spare_flops(design)
    if not flops:
        return 0, [f"no spare flops (no {FLOP[0]}* or {FLOP[1]}* component named spare_*)"]
    problems = []
    for flop in flops:
        problem = trace_clock(design, cells, flop)
        if problem:
            problems.append(f"spare flop {flop}: {problem}")
    return len(flops), problems


# REPORT
def tie_of(design, cells, net):
    if net is None:
        return "open"
    found, _ = drivers(design, cells, net)
    for instance, _ in found:
        master = design.master(instance) or ""
        for prefix, name in TIE.items():
            if master.startswith(prefix):
                return name
    return net


def spare_rows(design, cells):
    rows, strays = [], []
    for instance in sorted(design.components):
        if not instance.startswith("spare_"):
            continue
        master, status, x, y, orient = design.components[instance]
        named = spare_kind(instance)
        if named is None:
            strays.append(instance)
            region, group, kind = "?", "?", "?"
        else:
            region, group, kind = named
        pins = design.pins_of.get(instance, {})
        directions = cells.get(master, {}).get("pins", {})
        inputs = [pin for pin, direction in sorted(directions.items())
                  if direction == "INPUT" and not (is_flop(master) and pin == "CLK")]
        row = {
            "instance": instance,
            "cell": master,
            "x_um": f"{x / design.dbu:.3f}" if x is not None else "",
            "y_um": f"{y / design.dbu:.3f}" if y is not None else "",
            "orientation": orient or status,
            "region": region,
            "group": group,
            "kind": kind,
            "inputs": ";".join(f"{pin}={tie_of(design, cells, pins.get(pin))}" for pin in inputs),
            "clock_net": "",
            "scan_in_net": "",
            "scan_enable_net": "",
            "scan_out_net": "",
        }
        if is_flop(master):
            row["clock_net"] = pins.get("CLK", "open")
            row["scan_in_net"] = pins.get("SI", "open")
            row["scan_enable_net"] = pins.get("SE", "open")
            row["scan_out_net"] = pins.get("QN", pins.get("Q", "open"))
        rows.append(row)
    return rows, strays


def summarise(design, cells, rows):
    standard = 0.0
    for master, *_ in design.components.values():
        cell = cells.get(master)
        if cell and is_standard_cell(cell):
            standard += cell["size"][0] * cell["size"][1]
    table = {}
    for row in rows:
        width, height = cells.get(row["cell"], {}).get("size", (0.0, 0.0))
        entry = table.setdefault((row["region"], row["kind"]), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    return standard, table


def write_summary(path, level, def_path, standard, table, rows, strays):
    regions = [r for r in REGIONS[level] if any(key[0] == r for key in table)]
    regions += sorted({r for r, _ in table} - set(regions))
    kinds = [k for k in KINDS if any(key[1] == k for key in table)]
    kinds += sorted({k for _, k in table} - set(kinds))

    # COUNTS BY REGION AND CELL TYPE
    widths = [max(6, len(k)) for k in kinds]
    head = f"{'level':8} {'region':8} {'groups':>6} " + " ".join(f"{k:>{w}}" for k, w in zip(kinds, widths))
    lines = [f"spare cells of {level} in {def_path}", "", head + f" {'cells':>6} {'area um2':>9}"]
    for region in regions + ["all"]:
        chosen = [key for key in table if region in ("all", key[0])]
        groups = len({row["group"] for row in rows if region in ("all", row["region"])})
        counts = " ".join(f"{sum(table[key][0] for key in chosen if key[1] == k):>{w}d}"
                          for k, w in zip(kinds, widths))
        cells = sum(table[key][0] for key in chosen)
        area = sum(table[key][1] for key in chosen)
        lines.append(f"{level:8} {region:8} {groups:6d} {counts} {cells:6d} {area:9.3f}")
    areas = " ".join(f"{sum(a for (_, k), (_, a) in table.items() if k == kind):>{w}.3f}"
                     for kind, w in zip(kinds, widths))
    lines.append(f"{level:8} {'area um2':8} {'':6} {areas}")

    # SHARE
    total_area = sum(area for _, area in table.values())
    share = total_area / standard if standard else 0.0
    lines.append("")
    lines.append(f"{level}: {len(rows)} spare cells, {total_area:.3f} um2, {share:.2%} of the "
                 f"{standard:.3f} um2 of standard cells (fill, decap and tap cells left out)")
    missing = [region for region in REGIONS[level] if region not in regions]
    if missing:
        lines.append(f"{level}: no spare group in region {', '.join(missing)}")
    foreign = [region for region in regions if region not in REGIONS[level] and region != "?"]
    if foreign:
        lines.append(f"{level}: regions not used at this level: {', '.join(foreign)}")
    if strays:
        lines.append(f"{level}: {len(strays)} spare_* instances outside the naming convention "
                     f"(first: {strays[0]})")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.splitext(path)[0] + ".tsv", "w") as out:
        out.write("level\tregion\tcell_type\tcount\tarea_um2\n")
        for (region, kind), (count, area) in sorted(table.items()):
            out.write(f"{level}\t{region}\t{kind}\t{count}\t{area:.4f}\n")
        out.write(f"{level}\tall\tall\t{len(rows)}\t{total_area:.4f}\n")
        out.write(f"{level}\tstandard_cells\tall\t\t{standard:.4f}\n")
    return lines


def write_list(path, def_path, rows):
    fields = ["instance", "cell", "x_um", "y_um", "orientation", "region", "group", "kind", "inputs",
              "clock_net", "scan_in_net", "scan_enable_net", "scan_out_net"]
    with open(path, "w", newline="") as out:
        out.write(f"# generated by scripts/spares.py from {def_path}\n")
        writer = csv.DictWriter(out, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)


# PICTURE
def draw(path, design, cells, rows, size=1200):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / design.dbu
    top = layout.create_cell(design.name or "level")
    layers = {
        "die": (layout.layer(1, 0), 0xffffff, 0x000000, 1, 1),
        "macro": (layout.layer(2, 0), 0xcdcdcd, 0x9a9a9a, 0, 1),
        "cell": (layout.layer(3, 0), 0xb8d8b8, 0xb8d8b8, 0, 1),
        "spare": (layout.layer(4, 0), 0xe0302a, 0xe0302a, 0, 1),
        "group": (layout.layer(5, 0), 0xe0302a, 0x1f4fbf, 1, 3),
        "label": (layout.layer(6, 0), 0x1f4fbf, 0x1f4fbf, 0, 1),
    }

    def box(master, x, y, orient):
        w, h = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return db.Box(int(x), int(y), int(x + w * design.dbu), int(y + h * design.dbu))

    x0, y0, x1, y1 = design.die
    top.shapes(layers["die"][0]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    for name, (master, status, x, y, orient) in design.components.items():
        cell = cells.get(master)
        if cell is None or x is None or name.startswith("spare_"):
            continue
        if cell["class"].startswith("BLOCK"):
            top.shapes(layers["macro"][0]).insert(box(master, x, y, orient))
        elif is_standard_cell(cell):
            top.shapes(layers["cell"][0]).insert(box(master, x, y, orient))

    # Groups are framed 1.5% of the die's longer side out, since a group of ten cells is a few pixels across.
    margin = int(0.015 * max(x1 - x0, y1 - y0))
    groups = {}
    for row in rows:
        master, status, x, y, orient = design.components[row["instance"]]
        if x is None or master not in cells:
            continue
        shape = box(master, x, y, orient)
        top.shapes(layers["spare"][0]).insert(shape)
        groups[row["group"]] = groups.get(row["group"], db.Box()) + shape
    die = db.Box(int(x0), int(y0), int(x1), int(y1))
    text_size = max(x1 - x0, y1 - y0) / design.dbu / 70
    text_height = int(text_size * design.dbu)
    for group, bounds in sorted(groups.items()):
        frame = bounds.enlarged(margin, margin) & die
        top.shapes(layers["group"][0]).insert(frame)

        # Labels stay inside the die: below a frame at the north edge, pulled in from the east edge.
        label = group[len("spare_"):] if group.startswith("spare_") else group
        x = min(frame.left, int(x1 - 0.7 * len(label) * text_height))
        y = frame.top + margin // 3
        if y + text_height > y1:
            y = frame.bottom - margin // 3 - text_height
        top.shapes(layers["label"][0]).insert(db.Text(label, db.Trans(db.Point(x, y))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{text_size:.3f}")
    view.set_config("text-color", "#1f4fbf")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name in ("die", "macro", "cell", "spare", "group", "label"):
        index, fill, frame, dither, line = layers[name]
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(x0 / design.dbu, y0 / design.dbu, x1 / design.dbu, y1 / design.dbu).enlarged(2, 2))
    scale = size / max(x1 - x0, y1 - y0)
    view.save_image(path, int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(REGIONS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-picture", action="store_true")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print(f"spares: {path} is missing")
            return 2
    cells = read_cells(args.lef)
    design = read_def(args.def_file)
    rows, strays = spare_rows(design, cells)
    os.makedirs(args.out, exist_ok=True)
    if not rows:
        print(f"spares: no spare_* instance in {args.def_file}")
        return 1

    standard, table = summarise(design, cells, rows)
    lines = write_summary(os.path.join(args.out, "summary.txt"), args.level, args.def_file, standard, table,
                          rows, strays)
    write_list(os.path.join(args.out, "spares.csv"), args.def_file, rows)
    print("\n".join(lines))
    print(f"spares: {len(rows)} instances listed in {os.path.join(args.out, 'spares.csv')}")
    if not args.no_picture:
        picture = os.path.join(args.out, "spares.png")
        draw(picture, design, cells, rows)
        print(f"spares: groups marked in {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
