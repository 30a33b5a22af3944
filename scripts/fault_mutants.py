#!/usr/bin/env python3
"""Mutants of the link-overrun stop, each applied alone to a copy of the hub, must fail a bench run."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HUB = pathlib.Path("rtl/cre_hub.sv")
CLEAR = "      link_fault <= '0;"
SET = "      link_fault <= link_fault | (rx_valid & ~rx_push & port_on);"
APPLY = "      apply_q <= apply || stop;"

# Runs in the order tried. random-9 has no link-fault phase, so a mutant that stops the engine
# with no overrun is caught there by the check that every run makes.
RUNS = ["random-9", "tree-1-faults", "ring-3-faults", "stall-8-faults", "config-4-faults", "faults-21"]
RUN_SECONDS = 300


def overrun(valid="rx_valid", push="~rx_push", role="port_on"):
    terms = " & ".join(term for term in (valid, push, role) if term)
    return f"      link_fault <= link_fault | ({terms});"


def swapped(first, second):
    bits = []
    for bit in range(3, -1, -1):
        port = {first: second, second: first}.get(bit, bit)
        bits.append(f"rx_valid[{port}] & ~rx_push[{port}] & port_on[{port}]")
    return "      link_fault <= link_fault | {" + ", ".join(bits) + "};"


def mutants():
    found = [
        ("overrun without rx_valid", [(SET, overrun(valid=""))]),
        ("overrun with rx_valid inverted", [(SET, overrun(valid="~rx_valid"))]),
        ("overrun without ~rx_push", [(SET, overrun(push=""))]),
        ("overrun with rx_push not inverted", [(SET, overrun(push="rx_push"))]),
        ("overrun without the port_on gate", [(SET, overrun(role=""))]),
        ("overrun with port_on inverted", [(SET, overrun(role="~port_on"))]),
        ("port_on of north and south swapped",
         [(SET, overrun(role="{port_on[3], port_on[0], port_on[1], port_on[2]}"))]),
        ("north and east bits swapped", [(SET, swapped(0, 1))]),
        ("south and west bits swapped", [(SET, swapped(2, 3))]),
        ("reset of link_fault lost", [(CLEAR, "      link_fault <= link_fault;")]),
        ("sticky feedback lost", [(SET, "      link_fault <= rx_valid & ~rx_push & port_on;")]),
        ("stop not reaching apply_q", [(APPLY, "      apply_q <= apply;")]),
    ]
    for bit in range(4):
        mask = 1 << bit
        found.append((f"link_fault[{bit}] stuck at 0",
                      [(SET, SET.replace("link_fault | (", "(link_fault | (").rstrip(";")
                        + f") & 4'b{0xF ^ mask:04b};")]))
        found.append((f"link_fault[{bit}] stuck at 1",
                      [(CLEAR, f"      link_fault <= 4'b{mask:04b};"),
                       (SET, SET.rstrip(";") + f" | 4'b{mask:04b};")]))
    return found


def apply_edits(text, edits):
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"fault_mutants: '{old.strip()}' is not in {HUB} exactly once")
        text = text.replace(old, new)
    return text


def verdict(text):
    """First failure seen by the probe and first one seen at the pins, from a run's log."""
    probe = pins = None
    for line in text.splitlines():
        if not line.startswith("BENCH FAIL: cycle"):
            continue
        if ": probe: " in line:
            probe = probe or line
        else:
            pins = pins or line
    return probe, pins


def run(name, folder):
    """One bench run through make: (failed, first probe failure, first pin failure)."""
    log = folder / f"{name}.log"
    log.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", f"bench-{name}", f"BENCH_DIR={folder}",
               f"BENCH_RTL_SWAP={folder / 'rtl'}"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return True, None, f"no verdict within {RUN_SECONDS} s"
    files = (folder / "files.f").read_text().split() if (folder / "files.f").exists() else []
    if str(folder / "rtl" / HUB.name) not in files:
        raise SystemExit(f"fault_mutants: {folder}/files.f does not take the hub copy\n{output}")
    text = log.read_text(errors="replace") if log.exists() else ""
    if not re.search(r"^test \S+ seed", text, re.MULTILINE):
        raise SystemExit(f"fault_mutants: bench-{name} did not start in {folder}, see {log}\n{output}")
    probe, pins = verdict(text)
    return process.returncode != 0, probe, pins


def check(index, label, text, out):
    """Runs in order until one fails at the pins; the control case runs them all."""
    folder = out / f"{index:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    (folder / "rtl" / HUB.name).write_text(text)
    results = []
    for name in RUNS:
        failed, probe, pins = run(name, folder)
        results.append((name, failed, probe, pins))
        if pins and index != 0:
            break
    return index, label, results


def describe(label, results):
    killed = next((result for result in results if result[1]), None)
    at_pins = next((result for result in results if result[3]), None)
    if killed is None:
        return False, f"{label}: SURVIVED all of {' '.join(RUNS)}"
    text = f"{label}: killed by {killed[0]}"
    if at_pins:
        where = "" if at_pins[0] == killed[0] else f" in {at_pins[0]}"
        text += f"; at the pins{where}: {at_pins[3]}"
    else:
        text += " through the probe alone"
    if killed[2]:
        text += f"; probe: {killed[2]}"
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/fault_mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not HUB.exists():
        sys.exit(f"fault_mutants: run from the project root, {HUB} is missing")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    original = HUB.read_text()
    cases = [(0, "no mutant", original)]
    for index, (label, edits) in enumerate(mutants(), start=1):
        text = apply_edits(original, edits)
        if text == original:
            sys.exit(f"fault_mutants: mutant {index} ({label}) changes nothing")
        cases.append((index, label, text))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = sorted(pool.map(lambda case: check(*case, out), cases))

    report = []
    bad = False
    killed = pins_only = 0
    for index, label, results in done:
        if index == 0:
            failed = [name for name, failure, _, _ in results if failure]
            report.append(f"00 no mutant: {len(results) - len(failed)} of {len(results)} runs passed")
            if failed:
                report.append(f"   failed without a mutant: {' '.join(failed)}")
                bad = True
            continue
        caught, text = describe(label, results)
        report.append(f"{index:02d} {text}")
        killed += caught
        pins_only += caught and any(result[3] for result in results)
        bad = bad or not caught
    report.append(f"fault mutants: {killed} of {len(done) - 1} killed, {pins_only} of them at the pins")
    text = "\n".join(report) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    if bad:
        sys.exit(1)


if __name__ == "__main__":
    main()
