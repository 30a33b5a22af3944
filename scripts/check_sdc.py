#!/usr/bin/env python3

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

TOLERANCE_PS = 1.0
SHOWN = 10
ARCS = {
    "slack_max_rise": "setup, rise",
    "slack_max_fall": "setup, fall",
    "slack_min_rise": "hold, rise",
    "slack_min_fall": "hold, fall",
}
REFERENCE = r"-reference_pin \[get_pins \{([^}]+)\}\]"
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
}


class SdcError(Exception):
    pass


# DELIVERED SDC
# Only plain SDC commands may stand in the file, so that a source or a proc call fails before any timing.
def read_delivered(path):
    pins = set()
    command = ""
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            pins.update(re.findall(REFERENCE, line))
            command += line.rstrip("\n")
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            words = command.split()
            command = ""
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in SDC_COMMANDS:
                raise SdcError(f"{path}:{number}: {words[0]} is not one of the SDC commands that the check accepts")
    if command:
        raise SdcError(f"{path}: the last command is cut off")
    return pins


# TIMING SESSIONS
# The session lists the procs and namespaces that reading the SDC added, and every port's worst slack on
# each side and edge. The project's constraints measure the clock arrival, which needs the tree's flag.
TIMING_SCRIPT = """foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}
{prelude}
set procs [info procs]
set spaces [namespace children ::]
read_sdc {sdc}
puts "ADDED [lmap name [concat [info procs] [namespace children ::]] {{
  if {{$name in $procs || $name in $spaces}} continue
  set name
}}]"
write_sdc -no_timestamp {written}
foreach port [get_ports *] {{
  puts "PORT [get_full_name $port] [lmap arc {{{arcs}}} {{get_property $port $arc}}]"
}}
puts "WORST [worst_slack -max] [worst_slack -min]"
puts "DONE"
"""


def shown(value):
    return "untimed" if value is None else f"{value:.2f} ps"


def slack(word):
    value = float(word)
    return None if math.isinf(value) else value


def time_session(args, corner, mode, side, sdc):
    name = f"{corner}_{mode}_{side}"
    script = os.path.join(args.work, f"{name}.tcl")
    log = os.path.join(args.work, f"{name}.log")
    written = os.path.join(args.work, f"{name}.sdc")
    prelude = "set ::clock_tree_built 1" if side == "project" else ""
    with open(script, "w") as tcl:
        tcl.write(TIMING_SCRIPT.format(lefs=" ".join(args.lefs),
                                       libs=" ".join(lib.format(corner=corner) for lib in args.libs),
                                       netlist=args.netlist, top=args.top, spef=args.spef.format(corner=corner),
                                       prelude=prelude, sdc=sdc, written=written, arcs=" ".join(ARCS)))
    with open(log, "w") as output:
        status = subprocess.run(args.timer.split() + [script], stdout=output, stderr=subprocess.STDOUT).returncode
    timing = {"ports": {}, "added": None, "worst": None, "done": False}
    with open(log) as output:
        for line in output:
            words = line.split()
            if words[:1] == ["PORT"] and len(words) == 2 + len(ARCS):
                timing["ports"][words[1]] = [slack(word) for word in words[2:]]
            elif words[:1] == ["ADDED"]:
                timing["added"] = words[1:]
            elif words[:1] == ["WORST"] and len(words) == 3:
                timing["worst"] = [slack(word) for word in words[1:]]
            elif words == ["DONE"]:
                timing["done"] = True
    if status != 0 or not timing["done"] or not timing["ports"] or None in (timing["added"], timing["worst"]):
        raise SdcError(f"the timer ended with {status} on {sdc} before every port was timed, see {log}")
    with open(written) as sdc:
        timing["pins"] = set(re.findall(REFERENCE, sdc.read()))
    return timing


# COMPARISON
def compare(args, label, project_sdc, project, delivered, delivered_pins):
    problems = []
    if delivered["added"]:
        problems.append(f"reading it defined {', '.join(delivered['added'])}")
    missing = sorted(set(project["ports"]) ^ set(delivered["ports"]))
    if missing:
        problems.append(f"{len(missing)} ports are timed in one session only, such as {missing[0]}")
    timed = untimed = 0
    largest = (0.0, None)
    for port in sorted(set(project["ports"]) & set(delivered["ports"])):
        for arc, wanted, found in zip(ARCS.values(), project["ports"][port], delivered["ports"][port]):
            if wanted is None and found is None:
                untimed += 1
                continue
            if wanted is None or found is None:
                problems.append(f"{port} {arc}: {shown(found)}, {shown(wanted)} under {project_sdc}")
                continue
            timed += 1
            apart = abs(found - wanted)
            if apart > largest[0] or largest[1] is None:
                largest = (apart, f"{port} {arc}")
            if apart > args.tolerance:
                problems.append(f"{port} {arc}: {found:.2f} ps, {wanted:.2f} ps under {project_sdc}")
    for side, wanted, found in zip(("setup", "hold"), project["worst"], delivered["worst"]):
        if wanted is None or found is None or abs(found - wanted) > args.tolerance:
            problems.append(f"worst {side} slack {shown(found)}, {shown(wanted)} under {project_sdc}")
    for text in problems[:SHOWN]:
        print(f"FAIL sdc {label}: {text}")
    if len(problems) > SHOWN:
        print(f"FAIL sdc {label}: and {len(problems) - SHOWN} more")
    if not problems:
        print(f"sdc {label}: port budgets at {', '.join(sorted(delivered_pins))}; "
              f"under {project_sdc} at {', '.join(sorted(project['pins']))}")
        print(f"sdc {label}: {len(delivered['ports'])} ports, {timed} arcs timed and {untimed} untimed under both, "
              f"largest difference {largest[0]:.3f} ps ({largest[1]}); worst setup {delivered['worst'][0]:.2f} ps, "
              f"hold {delivered['worst'][1]:.2f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Time the delivered SDC files against the project's constraints.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="for a timer that links on LEF")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="cells and macros, {corner} in the names")
    parser.add_argument("--spef", required=True, help="{corner} in the name")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "PROJECT", "DELIVERED"),
                        help="the project's SDC and the delivered one, {corner} in its name")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script and exits")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    problems = []
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            for mode, project_sdc, delivered_sdc in args.mode:
                delivered_sdc = delivered_sdc.format(corner=corner)
                label = os.path.basename(delivered_sdc)
                try:
                    pins = read_delivered(delivered_sdc)
                except (OSError, SdcError) as error:
                    print(f"FAIL sdc {label}: {error}")
                    problems.append(str(error))
                    continue
                sessions[label] = (project_sdc, pins, {
                    side: pool.submit(time_session, args, corner, mode, side, sdc)
                    for side, sdc in (("project", project_sdc), ("delivered", delivered_sdc))})
        for label, (project_sdc, pins, futures) in sessions.items():
            try:
                project, delivered = futures["project"].result(), futures["delivered"].result()
            except (OSError, SdcError, ValueError) as error:
                print(f"FAIL sdc {label}: {error}")
                problems.append(str(error))
                continue
            problems.extend(compare(args, label, project_sdc, project, delivered, pins))
    verdict = "FAIL" if problems else "PASS"
    print(f"check_sdc {args.top}: {verdict}" + (f" ({len(problems)} problems)" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
