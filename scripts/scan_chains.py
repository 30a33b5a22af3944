#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: length and inversion of each chain, traced from its scan input."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.parent = {}

    # NET ALIASES
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def strip(name):
    return name[1:] if name.startswith("\\") else name


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif re.match(r"\d+'", token):
            size, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, radix) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            for index in range(int(size) - 1, -1, -1):
                bits.append("const_x" if number is None else f"const_{(number >> index) & 1}")
            position += 1
        else:
            name = strip(token)
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            elif position + 5 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                bits.extend(module.bits(name))
                position += 1
    return bits


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        tokens = TOKEN.findall(text)
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            words, statement = statement[:-1], []
            if not words:
                continue
            if words[0] == "module":
                module = Module(strip(words[1]))
                modules[module.name] = module
                module.ports = [strip(word) for word in words[2:] if word not in "(),"]
            elif module is None:
                continue
            elif words[0] in ("input", "output", "inout", "wire"):
                width = None
                rest = words[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (strip(word) for word in rest if word != ","):
                    if width:
                        module.width[name] = width
                    if words[0] != "wire":
                        module.direction[name] = words[0]
            elif words[0] == "assign":
                equal = words.index("=")
                left = expression_bits(module, words[1:equal])
                right = expression_bits(module, words[equal + 1:])
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                cell, name = words[0], strip(words[1])
                pins = {}
                position = 3
                while position < len(words):
                    if words[position] == ".":
                        pin = words[position + 1]
                        depth, end = 0, position + 2
                        while True:
                            if words[end] == "(":
                                depth += 1
                            elif words[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = expression_bits(module, words[position + 3:end])
                        position = end + 1
                    else:
                        position += 1
                module.instances.append((cell, name, pins))
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        self.chains = {}
        self.order = {}
        self.inversion_at = {}
        for module in modules.values():
            loads = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(reversed(bits)):
                        loads.setdefault(module.find(bit), []).append((cell, name, pin, index, pins))
            self.loads[module.name] = loads
            outputs = {}
            for port in module.ports:
                if module.direction.get(port) == "output":
                    for bit in module.bits(port):
                        outputs.setdefault(module.find(bit), []).append(bit)
            self.outputs[module.name] = outputs

    def successors(self, module, net, inverted, seen):
        """Scan successors of a net through buffers and inverters."""
        found = []
        net = module.find(net)
        if net in seen:
            return found
        seen.add(net)
        for bit in self.outputs[module.name].get(net, []):
            found.append(("port", bit, inverted))
        for cell, name, pin, index, pins in self.loads[module.name].get(net, []):
            if cell in self.modules:
                if self.modules[cell].direction.get(pin) == "input" and pin.startswith("scan_in"):
                    found.append(("sub", (cell, name, pin, index, pins), inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", (cell, name, pins), inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                flip = inverted ^ bool(INVERTER.match(cell))
                found.extend(self.successors(module, pins["Y"][0], flip, seen))
        return found

    def chain(self, module_name, port_bit):
        """Flops of this module and of its submodules, inversion and output bit of the chain from port_bit."""
        key = (module_name, port_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = port_bit
        inverted = False
        own = 0
        below = []
        visited = []
        seen = set()
        while True:
            found = self.successors(module, net, False, set())
            ports = [item for item in found if item[0] == "port" and item[1].startswith("scan_out")]
            onward = [item for item in found if item[0] in ("flop", "sub")]
            if len(onward) + len(ports) == 0:
                raise NetlistError(f"{module_name}: chain from {port_bit} stops at net {module.find(net)} "
                                   f"after {own} flops")
            if len(onward) + len(ports) > 1:
                names = [item[1] if item[0] == "port" else item[1][1] for item in ports + onward]
                raise NetlistError(f"{module_name}: chain from {port_bit} forks at net {module.find(net)} "
                                   f"into {', '.join(names[:4])}")
            kind, target, flip = (ports + onward)[0]
            inverted ^= flip
            if kind == "port":
                result = (own, below, inverted, target)
                self.chains[key] = result
                self.order[key] = visited
                return result
            if kind == "flop":
                cell, name, pins = target
                if name in seen:
                    raise NetlistError(f"{module_name}: chain from {port_bit} loops at {name}")
                seen.add(name)
                visited.append(name)
                own += 1
                inverted = not inverted
                self.inversion_at[name] = inverted
                net = pins["QN"][0]
            else:
                cell, name, pin, index, pins = target
                child = self.modules[cell]
                child_bit = child.bits(pin)[::-1][index]
                child_own, child_below, child_inverted, child_out = self.chain(cell, child_bit)
                child_total = child_own + sum(item[4] for item in child_below if "/" not in item[0])
                below.append((name, cell, child_bit, child_out, child_total))
                below.extend((f"{name}/{item[0]}",) + tuple(item[1:]) for item in child_below)
                inverted ^= child_inverted
                out_name, out_index = re.fullmatch(r"(.*)\[(\d+)\]", child_out).groups()
                out_bits = pins[out_name]
                net = out_bits[len(out_bits) - 1 - int(out_index)]


def cut(path, instance, out):
    """Copy of a netlist with the scan input of one flop tied low."""
    with open(path) as handle:
        text = handle.read()
    written = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_$]", instance) else instance
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not start:
        sys.exit(f"scan_chains: no instance {instance} in {path}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"scan_chains: {instance} has no scan input")
    with open(out, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"scan input of {instance} tied low in {out}")


def bit_index(bit):
    return int(re.fullmatch(r".*\[(\d+)\]", bit).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="chain table for the testbench: input, output, length, inversion")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie low the scan input of the middle flop of this chain of the top")
    parser.add_argument("--cut-out", metavar="FILE", help="netlist copy written by --cut")
    parser.add_argument("--find", action="append", default=[], metavar="[LABEL=]FLOP",
                        help="give a flop of the top's own chains: its chain, place and polarity at scan_out")
    parser.add_argument("--find-table", metavar="FILE",
                        help="write the flops of --find, under their labels, as a table for --places")
    parser.add_argument("--places", metavar="TABLE",
                        help="table of flops of the top's own chains with the chain, place and polarity each must have")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")
    tracer = Tracer(modules)
    errors = []

    # FLOPS PER MODULE
    flops = {}
    for module in modules.values():
        scan = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        other = [name for cell, name, _ in module.instances if OTHER_FLOP.match(cell)]
        flops[module.name] = scan
        if other:
            errors.append(f"{module.name}: {len(other)} flops without scan, first {other[0]}")

    # CHAINS
    top = modules[args.top]
    rows = []
    covered = {}
    for bit in top.bits("scan_in")[::-1]:
        try:
            own, below, inverted, out = tracer.chain(args.top, bit)
        except NetlistError as error:
            errors.append(str(error))
            continue
        length = own + sum(item[4] for item in below if "/" not in item[0])
        covered[args.top] = covered.get(args.top, 0) + own
        rows.append((bit_index(bit), bit_index(out), length, int(inverted)))
        parts = "".join(f", {item[0]} {item[2]} to {item[3]} {item[4]}" for item in below if "/" not in item[0])
        print(f"chain {bit} to {out}: {length} flops ({own} in {args.top}{parts}), "
              f"{'inverted' if inverted else 'not inverted'}")
        if bit_index(out) != bit_index(bit):
            errors.append(f"chain {bit} ends on {out}")

    # COVERAGE
    for (module_name, bit), (own, below, inverted, out) in tracer.chains.items():
        if module_name != args.top:
            covered.setdefault(module_name, {})[bit] = own
    for name, count in flops.items():
        if name == args.top:
            on_chains = covered.get(name, 0)
        elif name in covered:
            on_chains = sum(covered[name].values())
        else:
            continue
        print(f"{name}: {count} scan flops, {on_chains} on chains")
        if on_chains != count:
            errors.append(f"{name}: {count - on_chains} scan flops on no complete chain")

    # PLACES
    # A flop's value reaches scan_out after as many shift clocks as flops follow it, inverted by its own QN
    # and by whatever inverts between that QN and the port.
    found_rows = []
    for item in args.find:
        label, _, name = item.rpartition("=")
        places = [(bit, order.index(name), len(order)) for (module_name, bit), order in tracer.order.items()
                  if module_name == args.top and name in order]
        if len(places) != 1:
            errors.append(f"flop {name} is on {len(places)} of the top's chains")
            continue
        bit, index, length = places[0]
        total = tracer.chains[(args.top, bit)][2]
        inverted = 1 ^ total ^ tracer.inversion_at[name]
        print(f"place {name} chain {bit_index(bit)} position {index + 1} of {length}, at scan_out[{bit_index(bit)}] "
              f"after {length - index - 1} shift clocks, {'inverted' if inverted else 'not inverted'}")
        found_rows.append((label or name, name, bit_index(bit), index + 1, length,
                           "inverted" if inverted else "not inverted"))
    if args.find_table:
        with open(args.find_table, "w") as table:
            table.write(f"# written by scripts/scan_chains.py --find-table from {' '.join(args.netlists)}\n")
            table.write("bit\tregister\tchain\tplace\tlength\tpolarity\n")
            for row in found_rows:
                table.write("\t".join(str(field) for field in row) + "\n")

    # TABLE OF PLACES
    # Columns: bit, register, chain, place from scan_in, chain length, polarity at scan_out.
    if args.places:
        with open(args.places) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
        if not rows or rows[0][:2] != ["bit", "register"]:
            errors.append(f"{args.places} has no header line")
            rows = [[]]
        for row in rows[1:]:
            if len(row) != 6:
                errors.append(f"{args.places}: a row is not bit, register, chain, place, length and polarity: {row}")
                continue
            bit_name, name, chain, place, length, polarity = row
            places = [(bit, order.index(name), len(order)) for (module_name, bit), order in tracer.order.items()
                      if module_name == args.top and name in order]
            if len(places) != 1:
                errors.append(f"{bit_name}: {name} is on {len(places)} of the top's chains, the table puts it on chain {chain}")
                continue
            bit, index, found_length = places[0]
            total = tracer.chains[(args.top, bit)][2]
            found_polarity = "inverted" if 1 ^ total ^ tracer.inversion_at[name] else "not inverted"
            found = (str(bit_index(bit)), str(index + 1), str(found_length), found_polarity)
            if found != (chain, place, length, polarity):
                errors.append(f"{bit_name}: {name} is at chain {found[0]} place {found[1]} of {found[2]}, "
                              f"{found[3]}, where the table has chain {chain} place {place} of {length}, {polarity}")
            else:
                print(f"table {bit_name}: {name} at chain {chain} place {place} of {length}, {polarity}")

    if args.cut is not None:
        flops_in_order = tracer.order.get((args.top, f"scan_in[{args.cut}]"), [])
        if not flops_in_order or not args.cut_out:
            sys.exit(f"scan_chains: chain {args.cut} has no flop of {args.top} to cut, or no --cut-out")
        cut(args.netlists[0], flops_in_order[len(flops_in_order) // 2], args.cut_out)

    if args.out:
        with open(args.out, "w") as handle:
            for row in rows:
                handle.write("%d %d %d %d\n" % row)
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
