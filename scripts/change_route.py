#!/usr/bin/env python3
"""Routes a metal-only change, then mends it in rounds until the change's check finds no violation on its nets.

Round 0 routes the change's nets (touched.txt) alone, with every other net held as special wires
(flow/engine/change_route.tcl), and splices them into the patched DEF (scripts/splice_def.py). The
change's check (flow/engine/change_check.tcl) then reads the spliced DEF with every net regular. The
router applies the corner-to-corner rule (M2.S.6, M3.S.6) between regular wires but not against special
wires, so a routed net can end 18 nm corner to corner from a held one. Each later round starts from the
last round's DEF with every listed net keeping its wires, and the router mends what breaks its rules.
For each violation that names a routed net, the next round lists the held net as well (it is released:
regular, with its wires) when its wires stand on M1 to M4 only, or, when it has wires above M4, which
the change must not touch, puts an obstruction on the layer around the spot, which moves the routed net.
No listed net may change a shape above the change's layers; the script stops if one does.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

UPPER = {"M5", "M6", "M7", "M8", "M9", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
KEEPOUT_MARGIN = 0.030  # um around the spot: the adjacent tracks on both sides and 30 nm along


def read_violations(path):
    """Returns (kind, nets, layer, box) for each violation of a check report; fails on an unread block."""
    text = open(path).read()
    blocks = text.split("violation type: ")
    if blocks[0].strip():
        sys.exit(f"change: {path} starts with an unread line: {blocks[0].splitlines()[0]}")
    found = []
    for block in blocks[1:]:
        kind = block.split("\n")[0].strip()
        srcs = re.search(r"srcs: (.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not srcs or not box:
            sys.exit(f"change: unread violation in {path}: {block[:200]!r}")
        nets = re.findall(r"net:(\S+)", srcs.group(1))
        found.append((kind, nets, box.group(5), tuple(float(v) for v in box.groups()[:4])))
    return found


def net_layers(def_path, names):
    """Layers and vias of the named nets' wires in a DEF's NETS section."""
    layers = {name: set() for name in names}
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
            if current in layers:
                layers[current].update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))
                layers[current].update(re.findall(r"\) (VIA\d\d)", text))
    return layers


def upper_shapes(def_path, names):
    """The named nets' wires and vias above M4 (M5 to M9, V4 up), as sorted DEF items."""
    found = {name: [] for name in names}
    current = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                continue
            if current in found:
                item = re.sub(r"^(\+ ROUTED|NEW) ", "", text.rstrip(" ;"))
                if re.search(r"\b(M[5-9]|VIA[4-8]\d\w*)\b", item):
                    found[current].append(item)
    return {name: sorted(items) for name, items in found.items()}


def run(command, log, env):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status:
        print(open(log).read()[-3000:])
        sys.exit(f"change: {' '.join(command[:1])} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--dir", required=True, help="the change's folder: patched.def and touched.txt")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--rounds", type=int, default=5)
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    flow = os.path.join(os.path.dirname(here), "flow", "engine")
    patched = os.path.join(args.dir, "patched.def")
    touched = [n for n in open(os.path.join(args.dir, "touched.txt")).read().split() if n]
    routed_nets = list(touched)
    keepouts = []
    table = []
    base_upper = upper_shapes(patched, touched)
    current = patched
    for round_number in range(args.rounds):
        folder = os.path.join(args.dir, f"round{round_number}")
        os.makedirs(folder, exist_ok=True)
        names = os.path.join(folder, "nets.txt")
        keep = os.path.join(folder, "keepout.txt")
        open(names, "w").write("".join(n + "\n" for n in routed_nets))
        open(keep, "w").write("".join(k + "\n" for k in keepouts))
        env = dict(os.environ, CHANGE_DEF=current, CHANGE_TOUCHED=names, CHANGE_KEEPOUT=keep,
                   CHANGE_LAYERS=args.layers, CHANGE_OUT=folder, CHANGE_REPAIR="1" if round_number else "0")
        run([args.openroad, "-no_splash", "-no_init", "-threads", args.threads, "-exit",
             os.path.join(flow, "change_route.tcl")], os.path.join(folder, "route.log"), env)
        counts = re.findall(r"Number of violations = (\d+)", open(os.path.join(folder, "route.log")).read())
        if not counts:
            sys.exit(f"change: {folder}/route.log has no count of violations")
        spliced = os.path.join(folder, "changed.def")
        subprocess.run([sys.executable, os.path.join(here, "splice_def.py"), "--patched", current, "--routed",
                        os.path.join(folder, "routed.def"), "--touched", names, "--out", spliced], check=True)
        report = os.path.join(folder, "check.rpt")
        env = dict(os.environ, CHECK_DEF=spliced, CHANGE_TOUCHED=names, CHECK_OUT=report)
        run([args.openroad, "-no_splash", "-no_init", "-threads", args.threads, "-exit",
             os.path.join(flow, "change_check.tcl")], os.path.join(folder, "check.log"), env)
        if "change check: done" not in open(os.path.join(folder, "check.log")).read():
            sys.exit(f"change: the check of round {round_number} did not finish")
        moved = [n for n, shapes in upper_shapes(spliced, routed_nets).items() if shapes != base_upper.get(n, [])]
        if moved:
            sys.exit(f"change: round {round_number} changed wires above {args.layers} on {' '.join(moved)}")
        listed = set(routed_nets)
        violations = [v for v in read_violations(report) if set(v[1]) & listed]
        held = sorted({n for v in violations for n in v[1] if n not in listed})
        layers = net_layers(spliced, held)
        release = [n for n in held if not layers[n] & UPPER]
        new_keepouts = []
        lines = []
        for kind, nets, layer, (x0, y0, x1, y1) in violations:
            others = [n for n in nets if n not in listed]
            if others and all(n in release for n in others):
                action = "release " + " ".join(others)
            elif others:
                m = KEEPOUT_MARGIN
                new_keepouts.append(f"{layer} {x0 - m:.3f} {y0 - m:.3f} {x1 + m:.3f} {y1 + m:.3f}")
                action = "keep-out"
            else:
                action = "between routed nets"
            lines.append(f"{kind}\t{' '.join(nets)}\t{layer}\t{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\t{action}")
        open(os.path.join(folder, "violations.tsv"), "w").write(
            "kind\tnets\tlayer\tbox_um\tnext\n" + "".join(line + "\n" for line in lines))
        table.append((round_number, len(routed_nets), len(keepouts), int(counts[-1]), len(violations)))
        print(f"change: round {round_number}: {len(routed_nets)} nets routed ({len(routed_nets) - len(touched)} "
              f"released), {len(keepouts)} keep-outs, router {counts[-1]} violations, check {len(violations)} "
              f"on routed nets")
        if not violations:
            for name in ("changed.def", "routed.def", "route.log", "check.rpt", "check.log", "nets.txt",
                         "keepout.txt"):
                shutil.copy(os.path.join(folder, name), os.path.join(args.dir, name))
            shutil.copy(names, os.path.join(args.dir, "rerouted.txt"))
            write_rounds(args.dir, table)
            print(f"change: clean after round {round_number}: {len(routed_nets)} nets rerouted "
                  f"({len(touched)} of the change, {len(routed_nets) - len(touched)} held nets released), "
                  f"{len(keepouts)} keep-outs")
            return
        if not release and not new_keepouts:
            write_rounds(args.dir, table)
            sys.exit(f"change: round {round_number} left {len(violations)} violations between routed nets")
        routed_nets += release
        keepouts += new_keepouts
        current = spliced
        base_upper.update(upper_shapes(patched, release))
    write_rounds(args.dir, table)
    sys.exit(f"change: {len(violations)} violations on routed nets after {args.rounds} rounds")


def write_rounds(folder, table):
    with open(os.path.join(folder, "rounds.tsv"), "w") as handle:
        handle.write("round\tnets_routed\tkeepouts\trouter_violations\tcheck_violations\n")
        for row in table:
            handle.write("\t".join(str(v) for v in row) + "\n")


if __name__ == "__main__":
    main()
