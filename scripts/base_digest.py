#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import subprocess
import sys

BLOCKS = 64
KINDS = ("cell", "spare", "fill", "decap", "tap", "macro")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if "_ASAP7_75t_" in master:
        return "cell"
    return "macro"


def kind_counts(components):
    counts = {kind: 0 for kind in KINDS}
    for name, entry in components.items():
        counts[kind_of(name, entry.split()[0])] += 1
    return counts


# DEF
def read_base(path):
    base = {"design": "", "units": "", "die": "", "rows": [], "components": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                base["design"] = words[1]
            elif words[0] == "UNITS":
                base["units"] = words[-2]
            elif words[0] == "DIEAREA":
                base["die"] = " ".join(w for w in words[1:] if w not in ("(", ")", ";"))
            elif words[0] == "ROW":
                base["rows"].append(" ".join(w for w in words[1:] if w != ";"))
            elif words[0] == "COMPONENTS":
                read_components(lines, base["components"])
                break
    return base


def read_components(lines, components):
    statement = None
    for line in lines:
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            return
        if words[:1] == ["-"]:
            statement = []
        if statement is None:
            continue
        statement.extend(words)
        if statement[-1] == ";":
            components[statement[1]] = placement(statement)
            statement = None
    raise ValueError("no END COMPONENTS")


def placement(statement):
    master = statement[2]
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index - 1] == "+":
            x, y, orient = statement[index + 2], statement[index + 3], statement[index + 5]
            return f"{master} {word} {x} {y} {orient}"
        if word == "UNPLACED" and statement[index - 1] == "+":
            return f"{master} UNPLACED"
    return f"{master} UNPLACED"


def digest_of(base):
    digest = hashlib.sha256()
    digest.update(f"design {base['design']}\nunits {base['units']}\ndie {base['die']}\n".encode())
    for row in sorted(base["rows"]):
        digest.update(f"row {row}\n".encode())
    for name in sorted(base["components"]):
        digest.update(f"component {name} {base['components'][name]}\n".encode())
    return digest.hexdigest()


def rows_digest(rows):
    return hashlib.sha256("".join(f"{row}\n" for row in sorted(rows)).encode()).hexdigest()[:16]


def block_digests(components, firsts):
    names = sorted(components)
    digests = [hashlib.sha256() for _ in firsts]
    counts = [0] * len(firsts)
    for name in names:
        block = max(0, bisect.bisect_right(firsts, name) - 1)
        digests[block].update(f"{name} {components[name]}\n".encode())
        counts[block] += 1
    return [(d.hexdigest()[:16], c) for d, c in zip(digests, counts)]


def block_firsts(components):
    names = sorted(components)
    size = max(1, -(-len(names) // BLOCKS))
    return names[::size] or [""]


# TOOL VERSIONS
def tool_versions(command):
    run = subprocess.run([command], capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"{command} failed: {run.stderr.strip() or run.returncode}")
    versions = {}
    for line in run.stdout.splitlines():
        if "\t" in line:
            step, version = line.split("\t", 1)
            versions[step] = version
    if not versions:
        raise RuntimeError(f"{command} printed no versions")
    return versions


# RECORD
def write_record(path, def_path, base, versions):
    components = base["components"]
    firsts = block_firsts(components)
    counts = kind_counts(components)
    lines = [
        "generator scripts/base_digest.py",
        f"def {os.path.realpath(def_path)}",
        f"design {base['design']}",
        f"digest {digest_of(base)}",
        f"units {base['units']}",
        f"die {base['die']}",
        f"rows {len(base['rows'])} {rows_digest(base['rows'])}",
        f"components {len(components)}",
    ]
    lines += [f"kind {kind} {counts[kind]}" for kind in KINDS]
    for index, (first, (digest, count)) in enumerate(zip(firsts, block_digests(components, firsts))):
        lines.append(f"block {index} {digest} {count} {first}")
    lines += [f"version {step} {version}" for step, version in versions.items()]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lines


def read_record(path):
    record = {"blocks": [], "versions": {}, "kinds": {}}
    with open(path) as text:
        for line in text:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "block":
                index, digest, count, first = (value.split(" ", 3) + [""])[:4]
                record["blocks"].append((first, digest, int(count)))
            elif key == "version":
                step, _, version = value.partition(" ")
                record["versions"][step] = version
            elif key == "kind":
                kind, count = value.split()
                record["kinds"][kind] = int(count)
            else:
                record[key] = value
    return record


# CHECK
def first_differences(recorded, now):
    names = sorted(set(recorded) | set(now))
    found = []
    for name in names:
        old, new = recorded.get(name), now.get(name)
        if old == new:
            continue
        if old is None:
            found.append(f"component {name}: {new} is not in the recorded base")
        elif new is None:
            found.append(f"component {name}: recorded as {old}, missing now")
        else:
            found.append(f"component {name}: recorded as {old}, now {new}")
    return found


def compare_bases(record, base, problems):
    for key in ("design", "units", "die"):
        if record.get(key) != base[key]:
            problems.append(f"{key}: recorded {record.get(key)}, now {base[key]}")
    count, _, digest = record.get("rows", "").partition(" ")
    if digest != rows_digest(base["rows"]):
        problems.append(f"rows: recorded {count} rows, now {len(base['rows'])}, and they differ")

    counts = kind_counts(base["components"])
    changed = [f"{kind} {record['kinds'].get(kind, 0)} recorded, {counts[kind]} now" for kind in KINDS
               if record["kinds"].get(kind, 0) != counts[kind]]
    if changed:
        problems.append(f"component counts: {', '.join(changed)}")

    # Name the first component that differs from the recorded DEF while that file is unchanged, and
    # otherwise the first block of names whose digest differs.
    components = base["components"]
    recorded_def = record.get("def", "")
    reference = read_base(recorded_def) if os.path.isfile(recorded_def) else None
    if reference is not None and digest_of(reference) == record.get("digest"):
        differences = first_differences(reference["components"], components)
        if differences:
            problems.append(differences[0])
            if len(differences) > 1:
                problems.append(f"{len(differences)} components differ in all")
        return
    firsts = [first for first, _, _ in record["blocks"]]
    now = block_digests(components, firsts)
    changed = [i for i, (digest, _) in enumerate(now) if digest != record["blocks"][i][1]]
    if changed:
        index = changed[0]
        last = firsts[index + 1] if index + 1 < len(firsts) else "the last name"
        problems.append(f"components from {firsts[index]} up to {last} differ (block {index} of {len(firsts)}: "
                        f"{record['blocks'][index][2]} recorded, {now[index][1]} now); the recorded DEF "
                        f"{recorded_def} is gone or changed, so no single component can be named")
        if len(changed) > 1:
            problems.append(f"{len(changed)} blocks of components differ in all")


def compare_versions(record, versions, problems):
    if not record["versions"]:
        problems.append("the record holds no tool versions")
    for step in sorted(set(record["versions"]) | set(versions)):
        old, new = record["versions"].get(step), versions.get(step)
        if old != new:
            problems.append(f"version {step}: recorded {old or 'none'}, now {new or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["record", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--versions", required=True, help="command that prints a step and a version a line")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"FAIL no DEF at {args.def_file}")
        return 2
    if args.mode == "check" and not os.path.isfile(args.record):
        print(f"FAIL no record at {args.record}")
        return 2
    try:
        base = read_base(args.def_file)
    except (ValueError, IndexError) as error:
        print(f"FAIL {args.def_file} can't be read: {error}")
        return 2
    try:
        versions = tool_versions(args.versions)
    except (OSError, RuntimeError) as error:
        print(f"FAIL tool versions: {error}")
        return 2
    digest = digest_of(base)

    if args.mode == "record":
        lines = write_record(args.record, args.def_file, base, versions)
        print("\n".join(line for line in lines if not line.startswith("block ")))
        print(f"base digest of {base['design']} recorded in {args.record}")
        return 0

    record = read_record(args.record)
    problems = []
    if record.get("digest") != digest:
        compare_bases(record, base, problems)
        if not problems:
            problems.append(f"digest: recorded {record.get('digest')}, now {digest}")
    compare_versions(record, versions, problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"base digest of {base['design']} does not match {args.record}: {len(problems)} "
              f"finding{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"base digest of {base['design']} matches {args.record}: {digest} ({len(base['components'])} "
          f"components, {len(base['rows'])} rows), tool versions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
