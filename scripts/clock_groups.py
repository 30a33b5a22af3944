"""Group the top's register clock arrivals that flow/clock_groups.tcl wrote (make clock-groups-engine).

Each register's latency is taken midway between its early and late arrival, and every figure is given
against the mean of all registers (macros and clock gates left out). Registers are grouped by the RTL
instance they belong to and by the kind of leaf that clocks them: a gate copy's tree ('copy'), the
ungated capture branch's own buffers ('capture'), another gated leaf ('gated') or any other ('other').
The port registers' groups are those of the link and local receive and transmit registers, the skid
buffer and the configuration. The report gives each group's count and its earliest, mean and latest
latency, and the ten earliest and ten latest leaves among the port registers.
"""
import argparse
import collections
import re
import sys

PORT_GROUPS = re.compile(r"^(u_local_rx|g_link\[\]\.u_rx|g_link\[\]\.u_tx|u_skid|u_config)$")


def group_of(register):
    name = re.sub(r"\[\d+\]", "[]", register.split("$")[0])
    name = name.rsplit(".", 1)[0] if "." in name else name
    return "spare" if name.startswith("spare_") else name


def leaf_kind(net):
    if "clk_early_ungated" in net:
        return "capture"
    if "clk_gate_copy" in net:
        return "copy"
    if "gate" in net:
        return "gated"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    rows = []
    with open(args.tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["register", "cell", "late_ns", "early_ns", "net", "driver"]:
            sys.exit(f"clock groups: unexpected header in {args.tsv}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"clock groups: line {number} of {args.tsv} has {len(fields)} fields")
            register, cell, late, early, net, driver = fields
            if cell in ("cre_tile", "fakeram7_256x256") or cell.startswith("ICG"):
                continue
            try:
                latency = (float(late) + float(early)) / 2 * 1000.0
            except ValueError:
                sys.exit(f"clock groups: line {number} of {args.tsv} has no arrival: {late} {early}")
            rows.append((register, latency, net))
    if not rows:
        sys.exit(f"clock groups: no registers in {args.tsv}")
    mean = sum(latency for _, latency, _ in rows) / len(rows)
    groups = collections.defaultdict(list)
    leaves = collections.defaultdict(list)
    for register, latency, net in rows:
        group = group_of(register)
        groups[(group, leaf_kind(net))].append(latency - mean)
        if PORT_GROUPS.match(group):
            leaves[net].append(latency - mean)
    print(f"{args.label}: {len(rows)} registers, mean latency {mean:.1f} ps; figures in ps against that mean")
    print(f"{'group':40s} {'leaf':8s} {'count':>6s} {'earliest':>9s} {'mean':>7s} {'latest':>7s}")
    ports = []
    for (group, kind), values in sorted(groups.items(), key=lambda item: sum(item[1]) / len(item[1])):
        if group == "spare":
            continue
        print(f"{group:40s} {kind:8s} {len(values):6d} {min(values):9.1f} {sum(values) / len(values):7.1f} {max(values):7.1f}")
        if PORT_GROUPS.match(group):
            ports.extend(values)
    spares = groups.get(("spare", "gated"), []) + groups.get(("spare", "other"), [])
    if spares:
        print(f"{'spare flops':40s} {'':8s} {len(spares):6d} {min(spares):9.1f} {sum(spares) / len(spares):7.1f} {max(spares):7.1f}")
    if not ports:
        sys.exit("clock groups: no port registers")
    print(f"port registers: {len(ports)}, earliest {min(ports):.1f}, latest {max(ports):.1f}")
    ranked = sorted((sum(values) / len(values), net, len(values)) for net, values in leaves.items())
    for title, chosen in (("earliest", ranked[:10]), ("latest", ranked[-10:])):
        print(f"{title} port register leaves:")
        for offset, net, count in chosen:
            print(f"  {net:45s} {count:4d} registers {offset:7.1f}")


if __name__ == "__main__":
    main()
