#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(cause):
    print(f"scan: FAIL ({cause})")
    sys.exit(1)


# Liberty

def read_liberty(paths):
    """Pin directions, output functions and scan pins of every cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";\n]*)"?\s*;|\}', text):
            if match.group(1):
                group, name = match.group(1), match.group(2).strip()
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "scan_in": None,
                                                   "scan_out": {}, "sequential": False})
                elif group in ("pin", "bus") and cell is not None:
                    pin = name
                elif group in ("ff", "latch") and cell is not None and "test_cell" not in stack[:-1]:
                    cell["sequential"] = True
                continue
            if match.group(3):
                key, value = match.group(3), match.group(4).strip()
                if cell is None or pin is None or not stack or stack[-1] not in ("pin", "bus"):
                    continue
                in_test = "test_cell" in stack
                if key == "direction" and not in_test:
                    cell["pins"][pin] = value
                elif key == "function" and not in_test:
                    cell["functions"][pin] = value
                elif key == "signal_type" and in_test:
                    if value == "test_scan_in":
                        cell["scan_in"] = pin
                    elif value == "test_scan_out":
                        cell["scan_out"][pin] = 0
                    elif value == "test_scan_out_inverted":
                        cell["scan_out"][pin] = 1
                continue
            if stack:
                group = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus"):
                    pin = None
    return cells


def pass_through(cell):
    """Polarity of a one-input, one-output buffer or inverter, else None."""
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[()\s]", "", cell["functions"].get(outputs[0], ""))
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return 1
    return None


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Ports, instances and assignments of the top module of a flat netlist."""
    stream = list(tokens(Path(path).read_text(errors="replace")))
    position = 0
    found = False
    while position < len(stream):
        if stream[position] == "module" and stream[position + 1] == top:
            found = True
            break
        position += 1
    if not found:
        fail(f"module {top} not found in {path}")

    ports = {}
    buses = {}
    instances = {}
    assigns = []
    position += 2
    while position < len(stream) and stream[position] != ";":
        position += 1
    position += 1
    while position < len(stream) and stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            width = None
            position += 1
            if stream[position] == "[":
                msb, lsb = int(stream[position + 1]), int(stream[position + 3])
                width = (msb, lsb)
                position += 5
            while stream[position] != ";":
                name = stream[position]
                if name != ",":
                    if width:
                        buses[name] = width
                    if word != "wire":
                        bits = [name] if not width else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                        for bit in bits:
                            ports[bit] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = read_expression(stream, position + 1, buses)
            position += 1
            right, position = read_expression(stream, position, buses)
            for target, source in zip(left, right):
                assigns.append((target, source))
            position += 1
        else:
            master = word
            position += 1
            if stream[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if stream[position] == "(":
                        depth += 1
                    elif stream[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            name = stream[position]
            position += 2
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        bits = []
                    else:
                        bits, position = read_expression(stream, position, buses)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            instances[name] = (master, pins)
            position += 2
    return ports, instances, assigns


def read_expression(stream, position, buses):
    """Bits of a net, a bus, a constant or a concatenation, most significant first."""
    if stream[position] == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] != ",":
                part, position = read_expression(stream, position, buses)
                bits.extend(part)
            else:
                position += 1
        return bits, position + 1
    name = stream[position]
    position += 1
    if re.match(r"\d+'", name):
        return [None] * int(name.split("'")[0]), position
    if stream[position] == "[" and not re.search(r"\[\d+\]$", name):
        msb = int(stream[position + 1])
        if stream[position + 2] == ":":
            lsb = int(stream[position + 3])
            position += 5
        else:
            lsb = msb
            position += 3
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
    if name in buses:
        msb, lsb = buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
    return [name], position


# Trace

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", default="rxfe")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--unscanned", default="u_reset_sync", help="instance whose two flops stay off the chains")
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write for the shift bench")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the cells and the netlist
    print(f"scan: reading {len(args.liberty)} Liberty file(s)")
    library = read_liberty(args.liberty)
    print(f"scan: reading {args.netlist}")
    ports, instances, assigns = read_netlist(args.netlist, args.top)
    print(f"scan: {len(instances)} instances, {len(ports)} port bits")

    unknown = sorted({master for master, _ in instances.values() if master not in library})
    if unknown:
        fail(f"{len(unknown)} cell type(s) not in the Liberty files, first {unknown[0]}")

    # Index the loads of every net
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = library[master]["pins"]
        for pin, bits in pins.items():
            if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) == "output":
                continue
            for bit in bits:
                if bit is not None:
                    loads[bit].append((name, pin))
    for target, source in assigns:
        if source is not None:
            loads[source].append(("assign", target))

    scan_flops = {name for name, (master, _) in instances.items() if library[master]["scan_in"]}
    print(f"scan: {len(scan_flops)} scan flops")
    if not scan_flops:
        fail("no scan flop in the netlist")

    def single_net(name, pin):
        bits = instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def successors(net, parity):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, polarity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, polarity))
            for name, pin in loads.get(current, []):
                if name == "assign":
                    pending.append((pin, polarity))
                    continue
                master = instances[name][0]
                cell = library[master]
                if cell["scan_in"] == pin:
                    found.append(("flop", name, polarity))
                    continue
                inverting = pass_through(cell)
                if inverting is not None:
                    output = [p for p, d in cell["pins"].items() if d == "output"][0]
                    next_net = single_net(name, output)
                    if next_net:
                        pending.append((next_net, polarity ^ inverting))
        return found

    # Follow each chain from scan_in to scan_out
    chains = []
    owner = {}
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        if ports.get(start) != "input":
            fail(f"no input port {start}")
        members = []
        net = start
        parity = 0
        while True:
            found = successors(net, parity)
            where = members[-1] if members else start
            if not found:
                fail(f"chain {chain} is broken after {where}: net {net} reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:3])
                fail(f"chain {chain} forks after {where}: net {net} reaches {len(found)} scan inputs or ports ({names})")
            kind, name, parity = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in owner:
                fail(f"flop {name} is on chain {owner[name]} and again on chain {chain}")
            owner[name] = chain
            members.append(name)
            if len(members) > len(scan_flops):
                fail(f"chain {chain} loops")
            cell = library[instances[name][0]]
            net = None
            for pin, inverted in cell["scan_out"].items():
                candidate = single_net(name, pin)
                if candidate and (loads.get(candidate) or ports.get(candidate) == "output"):
                    net = candidate
                    parity ^= inverted
                    break
            if net is None:
                fail(f"chain {chain} is broken at {name}: its scan output drives nothing")
        chains.append((members, parity))
        print(f"scan: chain {chain}: {len(members)} flop{'' if len(members) == 1 else 's'}, {'inverting' if parity else 'non-inverting'}, "
              f"{members[0] if members else '-'} to {members[-1] if members else '-'}")

    # Check lengths and coverage
    problems = []
    for chain, (members, _) in enumerate(chains):
        if not 1 <= len(members) <= args.max_length:
            problems.append(f"chain {chain} has {len(members)} flops, outside 1 to {args.max_length}")
    missing = sorted(scan_flops - set(owner))
    if missing:
        problems.append(f"{len(missing)} scan flop(s) on no chain, first {missing[0]}")
    synchronizer = sorted(name for name, (master, _) in instances.items()
                          if re.match(rf"{re.escape(args.unscanned)}[./]", name)
                          and library[master]["sequential"])
    print(f"scan: {args.unscanned} flops: {', '.join(synchronizer) if synchronizer else 'none found'}")
    if len(synchronizer) != 2:
        problems.append(f"expected 2 flops in {args.unscanned}, found {len(synchronizer)}")
    for name in synchronizer:
        if name in owner or name in scan_flops:
            problems.append(f"{name} is a scan flop")
    if problems:
        fail("; ".join(problems))

    # Write the table and the bench arguments
    with open(args.report, "w") as report:
        report.write("# chain length inverting first last\n")
        for chain, (members, parity) in enumerate(chains):
            report.write(f"{chain} {len(members)} {parity} {members[0]} {members[-1]}\n")
    with open(args.plusargs, "w") as plusargs:
        for chain, (members, parity) in enumerate(chains):
            plusargs.write(f"+length{chain}={len(members)} +invert{chain}={parity}\n")
    total = sum(len(members) for members, _ in chains)
    print(f"scan: trace PASS ({total} flops in {args.chains} chains, "
          f"{min(len(m) for m, _ in chains)} to {max(len(m) for m, _ in chains)} long)")


if __name__ == "__main__":
    main()
