#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

EDGE_TOLERANCE = 0.001                # um, a pin touches an edge within this
ARC_TOLERANCE_PS = 5.0
SIGNOFF_TOLERANCE_PS = 0.01           # the re-run against sign-off's own slack
SHOWN = 10                            # problems printed for each part
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


class SignoffError(Exception):
    pass


# NETLIST
def read_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction
    if not ports:
        raise ViewError(f"{path}: no ports of module {top}")
    return ports


# LEF
def read_lef(path, top):
    macro = {"pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    found = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                found = words[1] == top
                section = "macro" if found else None
            elif not found:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ViewError(f"{path}:{number}: MACRO {top} has its origin at {words[1]} {words[2]}")
            elif keyword == "PIN":
                pin = {"name": words[1], "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1].upper()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(word) for word in words[-4:])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise ViewError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END" and len(words) > 1:
                if section == "pin" and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    section = "macro"
                elif words[1] == top:
                    break
            elif keyword == "END" and section == "obs":
                section = "macro"
    if "size" not in macro:
        raise ViewError(f"{path}: no MACRO {top} with a SIZE")
    return macro


# DEF
def read_def(path):
    design = {"pins": {}}
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = tuple(value / dbu for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                               max(numbers[0::2]), max(numbers[1::2])))
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif section == "pins":
                if words[0] == "-":
                    pin = {"name": words[1], "shapes": [], "ports": []}
                    design["pins"][pin["name"]] = pin
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match:
                    pin["direction"] = match.group(1).lower()
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    pin["use"] = match.group(1)
                if re.search(r"\+ PORT\b", line):
                    pin["ports"].append([])
                match = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    if not pin["ports"]:
                        pin["ports"].append([])
                    box = tuple(int(value) for value in match.groups()[1:])
                    pin["ports"][-1].append((match.group(1), box))
                match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x, y = int(match.group(2)), int(match.group(3))
                    turn = ORIENTATIONS.get(match.group(4))
                    if turn is None:
                        raise ViewError(f"{path}: pin {pin['name']} has orientation {match.group(4)}")
                    for layer, (x1, y1, x2, y2) in pin["ports"][-1]:
                        corners = [turn(x1, y1), turn(x2, y2)]
                        box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                               max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                        pin["shapes"].append((layer, tuple(value / dbu for value in box)))
    if "die" not in design or not design["pins"]:
        raise ViewError(f"{path}: no DIEAREA or no PINS")
    x0, y0 = design["die"][:2]
    for pin in design["pins"].values():
        pin["shapes"] = [(layer, (b[0] - x0, b[1] - y0, b[2] - x0, b[3] - y0)) for layer, b in pin["shapes"]]
    design["size"] = (design["die"][2] - x0, design["die"][3] - y0)
    return design


def side(box, size):
    sides = []
    if box[0] <= EDGE_TOLERANCE:
        sides.append("west")
    if box[2] >= size[0] - EDGE_TOLERANCE:
        sides.append("east")
    if box[1] <= EDGE_TOLERANCE:
        sides.append("south")
    if box[3] >= size[1] - EDGE_TOLERANCE:
        sides.append("north")
    return "edge " + "+".join(sides) if sides else "inside"


def describe(shapes, size):
    return ", ".join(f"{layer} {place}" for layer, place in sorted({(layer, side(box, size)) for layer, box in shapes}))


def same_boxes(first, second):
    key = lambda shape: (shape[0], tuple(round(value, 3) for value in shape[1]))
    return sorted(map(key, first)) == sorted(map(key, second))


# LIBERTY
def read_liberty(path, top):
    cell = {"pins": {}, "pg_pins": set(), "templates": {}}
    stack = []
    timing = None
    constraint = None
    found = False
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            text = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "cell":
                    found = name == top
                elif kind == "timing" and found:
                    timing = {"related_pin": None, "type": None, "conditional": False, "values": {}}
                elif kind in ("rise_constraint", "fall_constraint") and timing is not None:
                    constraint = {"template": name}
                elif kind == "lu_table_template":
                    cell["templates"][name] = {}
                continue
            if text.startswith("}"):
                if not stack:
                    raise ViewError(f"{path}:{number}: unbalanced brace")
                kind, name = stack.pop()
                if kind == "timing" and timing is not None:
                    pin = next((n for k, n in reversed(stack) if k == "pin"), None)
                    if pin is not None:
                        cell["pins"][pin].setdefault("timing", []).append(timing)
                    timing = None
                elif kind in ("rise_constraint", "fall_constraint") and constraint is not None:
                    timing["values"][kind] = constraint
                    constraint = None
                continue
            if not stack:
                continue
            kind, name = stack[-1]
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if kind == "pin" and found and attribute and attribute.group(1) == "direction":
                cell["pins"].setdefault(name, {})["direction"] = attribute.group(2)
            elif kind == "pg_pin" and found:
                cell["pg_pins"].add(name)
            elif kind == "timing" and timing is not None and attribute:
                if attribute.group(1) == "related_pin":
                    timing["related_pin"] = attribute.group(2)
                elif attribute.group(1) == "timing_type":
                    timing["type"] = attribute.group(2)
                elif attribute.group(1) == "sdf_cond":
                    timing["conditional"] = True
            elif kind in ("rise_constraint", "fall_constraint") and constraint is not None:
                values = re.match(r"values\s*\(\s*\"([^\",]+)", text)
                index = re.match(r"(index_\d)\s*\(\s*\"([^\",]+)", text)
                if values and "first" not in constraint:
                    constraint["first"] = float(values.group(1))
                elif index:
                    constraint.setdefault("index", {})[index.group(1)] = float(index.group(2))
            elif kind == "lu_table_template":
                index = re.match(r"(index_\d)\s*\(\s*\"([^\",]+)", text)
                if index:
                    cell["templates"][name][index.group(1)] = float(index.group(2))
            if kind == "pin" and found and name not in cell["pins"]:
                cell["pins"][name] = {}
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups left open at the end")
    if not cell["pins"]:
        raise ViewError(f"{path}: no cell {top} with pins")
    return cell


def setup_arcs(cell, clock):
    arcs = {}
    for name, pin in cell["pins"].items():
        for timing in pin.get("timing", []):
            if timing["type"] == "setup_rising" and timing["related_pin"] == clock and not timing["conditional"]:
                arcs.setdefault(name, []).append(timing["values"])
    return arcs


def first_entry(cell, constraint):
    template = dict(cell["templates"].get(constraint["template"], {}), **constraint.get("index", {}))
    if constraint["template"] != "scalar":
        if constraint["template"] not in cell["templates"]:
            raise ViewError(f"template {constraint['template']} is not defined")
        if any(value != 0.0 for value in template.values()):
            raise ViewError(f"template {constraint['template']} does not start at zero transition")
    if "first" not in constraint:
        raise ViewError(f"template {constraint['template']} has no values")
    return constraint["first"]


# SIGN-OFF'S TIMING
# The reference is sign-off's own timing of the layout: its timer command, database, libraries, SPEF and
# effective constraints, as its functional run at SS left them, and only if its report names this DEF.
def signoff_layout(args):
    try:
        with open(args.signoff_report) as report:
            inputs = json.load(report)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SignoffError(f"cannot read the inputs of {args.signoff_report}: {error}")
    name = os.path.relpath(args.def_file)
    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if name not in inputs:
        raise SignoffError(f"{args.signoff_report} lists no {name}")
    if inputs[name] != digest:
        raise SignoffError(f"{args.signoff_report} judged another {name} (sha256 {inputs[name][:12]}, "
                           f"here {digest[:12]})")


def read_signoff(folder):
    setup = {}
    command = os.path.join(folder, "sta.log.cmd")
    script = os.path.join(folder, "sta.tcl")
    try:
        with open(command) as text:
            words = shlex.split(text.read().split("&&", 1)[-1])
        with open(script) as text:
            lines = text.read().splitlines()
    except (OSError, ValueError) as error:
        raise SignoffError(f"cannot read sign-off's timer command and script: {error}")
    if len(words) < 2 or os.path.basename(words[-1]) != "sta.tcl":
        raise SignoffError(f"{command} does not run {script}")
    setup["timer"] = words[:-1]
    for line in lines:
        match = re.match(r"set ::so::(odb|spef|libs|vars) (.+)$", line)
        if match:
            value = match.group(2)
            listed = re.fullmatch(r"\[list (.*)\]", value)
            setup[match.group(1)] = shlex.split(listed.group(1)) if listed else shlex.split(value)[0]
        # The effective SDC was written in these units and does not name them.
        match = re.match(r"\s*set_cmd_units (.+)$", line)
        if match:
            setup["units"] = match.group(1)
    missing = [key for key in ("odb", "spef", "libs", "vars", "units") if not setup.get(key)]
    if missing:
        raise SignoffError(f"{script} gives no {', '.join(missing)}")
    setup["vars"] = dict(zip(setup["vars"][0::2], setup["vars"][1::2]))
    if setup["vars"].get("SIGNOFF_MODE") != "func":
        raise SignoffError(f"{script} times mode {setup['vars'].get('SIGNOFF_MODE')}, not func")
    for path in [setup["odb"], setup["spef"]] + setup["libs"]:
        if not os.path.isfile(path):
            raise SignoffError(f"{path}, named in {script}, is missing")
    return setup


def read_slacks(folder):
    facts = os.path.join(folder, "sta.tsv")
    slacks = {}
    ended = False
    try:
        with open(facts) as text:
            for line in text:
                words = line.rstrip("\n").split("\t")
                ended = words == ["end"]
                if words[:3] == ["slack", "max", "setup"] and len(words) >= 7:
                    slacks[words[5]] = float(words[4]) * 1000
    except (OSError, ValueError) as error:
        raise SignoffError(f"cannot read {facts}: {error}")
    if not ended or not slacks:
        raise SignoffError(f"{facts} is cut off or holds no setup slack")
    return slacks


# The view keeps the SDC's derates and leaves out clock uncertainty and the port's own delay. Its tables start
# at zero transition on the data and clock pins, which the timer also sees with no driving cell, so that
# entry is compared with data arrival, less the register's clock latency, plus its setup time. The session
# then puts drivers, uncertainty and budgets back as sign-off had them, and the slack at each arc's end must
# be sign-off's own, or the re-run is not sign-off's timing.
def split_constraints(folder, ports, work):
    effective = os.path.join(folder, "effective.sdc")
    files = {part: os.path.join(work, f"{part}.sdc") for part in ("arcs", "drivers", "restore")}
    kept = {port: 0 for port in ports}
    try:
        with open(effective) as source, open(files["arcs"], "w") as arcs, open(files["drivers"], "w") as drivers, \
                open(files["restore"], "w") as restore:
            for line in source:
                if line.startswith("set_driving_cell"):
                    drivers.write(line)
                    continue
                arcs.write(line)
                port = re.search(r"\[get_ports \{([^}]+)\}\]$", line.strip())
                if line.startswith("set_clock_uncertainty"):
                    restore.write(line)
                elif line.startswith("set_input_delay") and port and port.group(1) in kept:
                    restore.write(line)
                    kept[port.group(1)] += 1
    except OSError as error:
        raise SignoffError(f"cannot read sign-off's constraints: {error}")
    bare = [port for port, count in kept.items() if not count]
    if bare:
        raise SignoffError(f"{effective} has no input delay at {', '.join(bare)}")
    return files


TIMER_SCRIPT = """foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
read_spef {spef}
set_cmd_units {units}
read_sdc {arcs}

# ARCS
set_clock_uncertainty 0 [all_clocks]
foreach port {{{ports}}} {{
  set_input_delay 0 -clock {clock} [get_ports $port]
}}
set ends {{}}
foreach port {{{ports}}} {{
  foreach edge {{rise fall}} {{
    set path ""
    foreach end [find_timing_paths -${{edge}}_from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {{
      if {{[$end is_check]}} {{
        set path $end
        break
      }}
    }}
    if {{$path eq ""}} {{
      puts "ARC $port $edge none"
      continue
    }}
    lappend ends [$path pin]
    set margin [expr {{([$path data_arrival_time] - [$path target_clk_delay] + [$path margin]) * 1e12}}]
    puts [format "ARC %s %s %.3f %s" $port $edge $margin [get_full_name [$path pin]]]
  }}
}}

# SIGN-OFF'S CONSTRAINTS
foreach port {{{ports}}} {{
  unset_input_delay -clock {clock} [get_ports $port]
}}
read_sdc {restore}
read_sdc {drivers}
foreach pin [lsort -unique $ends] {{
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  puts [format "SLACK %.3f %s" [expr {{[$path slack] * 1e12}}] [get_full_name $pin]]
}}
puts DONE
"""


def time_ports(args, ports):
    signoff_layout(args)
    setup = read_signoff(args.signoff_timing)
    slacks = read_slacks(args.signoff_timing)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = split_constraints(args.signoff_timing, ports, work)
    script = os.path.join(work, "arcs.tcl")
    with open(script, "w") as tcl:
        tcl.write(TIMER_SCRIPT.format(libs=" ".join(setup["libs"]), odb=setup["odb"], spef=setup["spef"],
                                      units=setup["units"], arcs=files["arcs"], drivers=files["drivers"],
                                      restore=files["restore"], clock=args.clock,
                                      ports=" ".join("{" + port + "}" for port in ports)))
    print(f"signoff: {' '.join(setup['timer'])} on {setup['odb']} and {setup['spef']}, "
          f"corner {setup['vars'].get('SIGNOFF_CORNER')}")
    log = os.path.join(work, "arcs.log")
    with open(log, "w") as output:
        status = subprocess.run(setup["timer"] + [script], stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    timed = {}
    rerun = {}
    done = False
    with open(log) as output:
        for line in output:
            words = line.split()
            if words[:1] == ["ARC"] and len(words) >= 4:
                timed[(words[1], words[2])] = None if words[3] == "none" else (float(words[3]), words[4])
            elif words[:1] == ["SLACK"] and len(words) == 3:
                rerun[words[2]] = float(words[1])
            elif words == ["DONE"]:
                done = True
    if status != 0 or not done or len(timed) != 2 * len(ports):
        raise SignoffError(f"the timer ended with {status} and timed {len(timed)} of {2 * len(ports)} arcs, see {log}")
    return timed, rerun, slacks


# GDS
def cell_summary(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return {"bbox": str(cell.dbbox()), "shapes": counts, "instances": cell.child_instances()}


def check_gds(args, size, problems):
    import klayout.db

    before = len(problems)
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(problems, "gds", f"top cells {tops}, not {args.top}")
        return
    box = layout.top_cell().dbbox()
    if abs(box.left) > EDGE_TOLERANCE or abs(box.bottom) > EDGE_TOLERANCE or \
            abs(box.right - size[0]) > EDGE_TOLERANCE or abs(box.top - size[1]) > EDGE_TOLERANCE:
        fail(problems, "gds", f"{args.top} spans {box}, not the die of {size[0]:g} x {size[1]:g} um")
    for block in args.block:
        name, path = block.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            fail(problems, "gds", f"no cell {name}")
            continue
        own = klayout.db.Layout()
        own.read(path)
        if cell_summary(layout, cell) != cell_summary(own, own.top_cell()):
            fail(problems, "gds", f"cell {name} differs from the top cell of {path}")
        else:
            placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == name)
            print(f"gds: {name} placed {placed} times, equal to {os.path.basename(path)} in shapes and instances")
    empty = [cell for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top]
    for cell in empty:
        placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == cell.name)
        print(f"gds: {cell.name} is an empty cell, placed {placed} times")
    if len(problems) == before:
        print(f"gds: top cell {args.top}, {box.width():g} x {box.height():g} um as in the DEF")


# CHECKS
def check_pins(args, problems):
    ports = read_ports(args.pg_netlist, args.top)
    signal_ports = read_ports(args.netlist, args.top)
    supplies = sorted(set(ports) - set(signal_ports))
    extra = sorted(set(signal_ports) - set(ports))
    if extra:
        fail(problems, "netlist", f"{len(extra)} ports missing from the supply netlist, such as {extra[0]}")
    if not supplies:
        fail(problems, "netlist", f"{args.pg_netlist} has no supply ports")
    print(f"netlist: {len(signal_ports)} signal ports, supply ports {', '.join(supplies)}")

    design = read_def(args.def_file)
    macro = read_lef(args.lef, args.top)
    if any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(macro["size"], design["size"])):
        fail(problems, "lef", f"size {macro['size']} against the DEF's die {design['size']}")

    lef_problems = []
    for name, direction in sorted(ports.items()):
        placed = design["pins"].get(name)
        pin = macro["pins"].get(name)
        if placed is None:
            lef_problems.append(f"{name} is not a pin of the DEF")
            continue
        if pin is None:
            lef_problems.append(f"{name} is not a pin of the LEF")
            continue
        if pin.get("direction") != direction:
            lef_problems.append(f"{name} is {pin.get('direction')} in the LEF and {direction} in the netlist")
        if name in supplies:
            if pin.get("use") != placed.get("use"):
                lef_problems.append(f"{name} is USE {pin.get('use')} in the LEF and {placed.get('use')} in the DEF")
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {args.supply_layer}:
                lef_problems.append(f"{name} is on {', '.join(sorted(layers))} in the LEF, not {args.supply_layer}")
        if describe(pin["shapes"], macro["size"]) != describe(placed["shapes"], design["size"]):
            lef_problems.append(f"{name} is at {describe(pin['shapes'], macro['size'])} in the LEF and at "
                                f"{describe(placed['shapes'], design['size'])} in the DEF")
        elif not same_boxes(pin["shapes"], placed["shapes"]):
            lef_problems.append(f"{name} has other shapes in the LEF than in the DEF")
    unknown = sorted(set(macro["pins"]) - set(ports))
    if unknown:
        lef_problems.append(f"{len(unknown)} LEF pins are no ports of the netlist, such as {unknown[0]}")
    report("lef", lef_problems, problems)
    if not lef_problems:
        straps = {name: len(macro["pins"][name]["shapes"]) for name in supplies}
        print(f"lef: {len(signal_ports)} signal pins at the DEF's side, layer and place; "
              + ", ".join(f"{name} on {args.supply_layer} ({count} shapes)" for name, count in straps.items())
              + "; obstructions on " + ", ".join(sorted(macro["obstructions"], key=layer_order)))

    cells = {}
    for path in args.liberty:
        cell = read_liberty(path, args.top)
        cells[path] = cell
        liberty_problems = []
        for name, direction in sorted(signal_ports.items()):
            pin = cell["pins"].get(name)
            if pin is None:
                liberty_problems.append(f"{name} is not a pin of the Liberty")
            elif pin.get("direction") != direction:
                liberty_problems.append(f"{name} is {pin.get('direction')} in the Liberty and {direction} in the netlist")
        missing = sorted(set(supplies) - cell["pg_pins"])
        if missing:
            liberty_problems.append(f"no pg_pin for {', '.join(missing)}")
        unknown = sorted(set(cell["pins"]) - set(signal_ports))
        if unknown:
            liberty_problems.append(f"{len(unknown)} Liberty pins are no ports of the netlist, such as {unknown[0]}")
        report(f"liberty {os.path.basename(path)}", liberty_problems, problems)
        if not liberty_problems:
            print(f"liberty {os.path.basename(path)}: {len(signal_ports)} pins with the netlist's directions, "
                  f"pg_pins {', '.join(sorted(cell['pg_pins']))}")
    return cells, design["size"]


# Ports that the functional mode holds by case analysis, such as scan_en, have arcs in the view but no
# path in sign-off's functional timing, so the worst input is taken among the others.
def constant_ports(folder):
    effective = os.path.join(folder, "effective.sdc")
    held = set()
    try:
        with open(effective) as source:
            for line in source:
                found = re.match(r"set_case_analysis\s+\S+\s+\[get_ports \{?([^}\]]+?)\}?\]\s*$", line.strip())
                if found:
                    held.update(found.group(1).split())
                elif line.startswith("set_case_analysis"):
                    raise SignoffError(f"{effective}: unparsed line {line.strip()}")
    except OSError as error:
        raise SignoffError(f"cannot read sign-off's constraints: {error}")
    return held


def check_arcs(args, cell, problems):
    arcs = setup_arcs(cell, args.clock)
    if not arcs:
        fail(problems, "arc", f"no setup arcs at {args.clock} in {args.timing_liberty}")
        return
    try:
        held = constant_ports(args.signoff_timing)
    except SignoffError as error:
        fail(problems, "signoff", str(error))
        return
    for port in args.arc:
        if port in held:
            fail(problems, "arc", f"{port} is held by case analysis in sign-off's functional mode")
            return
    timed_arcs = {name: values for name, values in arcs.items() if name not in held}
    if held & set(arcs):
        print(f"arc: left out of the worst input, held by case analysis: {', '.join(sorted(held & set(arcs)))}")
    if not timed_arcs:
        fail(problems, "arc", f"every setup arc at {args.clock} is on a port held by case analysis")
        return
    worst = max(timed_arcs, key=lambda name: max(first_entry(cell, v["rise_constraint"]) for v in timed_arcs[name]))
    ports = list(dict.fromkeys(args.arc + [worst]))
    for port in ports:
        if port not in arcs:
            fail(problems, "arc", f"{port} has no setup arc at {args.clock} in {args.timing_liberty}")
            return
        if len(arcs[port]) != 1:
            fail(problems, "arc", f"{port} has {len(arcs[port])} setup arcs at {args.clock}")
            return
    try:
        timed, rerun, slacks = time_ports(args, ports)
    except (OSError, SignoffError) as error:
        fail(problems, "signoff", str(error))
        return
    for port in ports:
        for edge in ("rise", "fall"):
            modelled = first_entry(cell, arcs[port][0][f"{edge}_constraint"])
            found = timed[(port, edge)]
            if found is None:
                fail(problems, "arc", f"sign-off's timer finds no register path from {port} ({edge})")
                continue
            apart = abs(found[0] - modelled)
            line = (f"{port} setup at {args.clock}, {edge}: Liberty {modelled:.2f} ps, sign-off {found[0]:.2f} ps "
                    f"to {found[1]} ({apart:.2f} ps apart)")
            print(f"arc: {line}")
            if apart > args.tolerance:
                fail(problems, "arc", f"{line}, over {args.tolerance:g} ps")
    for pin, slack in sorted(rerun.items()):
        own = slacks.get(pin)
        if own is None:
            fail(problems, "signoff", f"sta.tsv has no setup slack at {pin}")
        elif abs(own - slack) > SIGNOFF_TOLERANCE_PS:
            fail(problems, "signoff", f"the re-run gives {slack:.3f} ps of setup slack at {pin}, sign-off {own:.3f} ps")
        else:
            print(f"signoff: setup slack at {pin} {slack:.3f} ps, as in sign-off's sta.tsv")


def layer_order(name):
    match = re.match(r"M(\d+)$", name)
    return (0, int(match.group(1))) if match else (1, name)


def fail(problems, part, text):
    print(f"FAIL {part}: {text}")
    problems.append(text)


def report(part, found, problems):
    for text in found[:SHOWN]:
        print(f"FAIL {part}: {text}")
    if len(found) > SHOWN:
        print(f"FAIL {part}: and {len(found) - SHOWN} more")
    problems.extend(found)


def main():
    parser = argparse.ArgumentParser(description="Hold a level's hand-off views to its final layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply ports")
    parser.add_argument("--pg-netlist", required=True, help="netlist with supply ports")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="every corner's view")
    parser.add_argument("--timing-liberty", required=True, help="the view whose arcs are timed")
    parser.add_argument("--signoff-report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--signoff-timing", required=True, help="its timing folder, func at the Liberty's corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--arc", action="append", default=[], help="input port whose setup arc is timed")
    parser.add_argument("--tolerance", type=float, default=ARC_TOLERANCE_PS, help="ps")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", action="append", default=[], help="CELL=GDS, a block merged into --gds")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.timing_liberty not in args.liberty:
        parser.error("--timing-liberty must be one of --liberty")

    problems = []
    try:
        cells, size = check_pins(args, problems)
        check_gds(args, size, problems)
        check_arcs(args, cells[args.timing_liberty], problems)
    except (OSError, ViewError, ValueError) as error:
        fail(problems, "input", str(error))
    verdict = "FAIL" if problems else "PASS"
    print(f"check_views {args.top}: {verdict}" + (f" ({len(problems)} problems)" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
